Clock tree of the link partition
================================

The first clock tree stage (``flow/lib/clock.tcl`` with ``flow/tfb_link/clock.tcl``) on the depth-16 placement
built the trees with ``sg13g2_buf_16`` as root and characterization buffer, buffers up to ``sg13g2_buf_16`` and a
cluster diameter of 60 um. It left the partition larger and slower than placement:

.. code-block:: text

   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.
   [INFO RSZ-0046] Found 1964 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1948 hold buffers.
   Clock buffer                           2168   97817.93
   Design area 551227 um^2 85% utilization.

Cause
-----

The tree took 98,000 um2 of buffers, a quarter of the cell area. Hold repair then put 1,948 delay buffers on
scan paths (1,433 of them in front of ``SCD`` of the beat buffer entries) and on the link inputs, and legalizing
them at 85% moved the beat buffer's data fan-out apart. The setup repair before it had reached +0.101 ns, and after
it the worst path (``u_packer.pending`` to ``u_beat_buffer.entries[500]``) had a ``sg13g2_buf_1`` driving 182 fF
with a 1.15 ns slew.

Fix
---

We measured trees of the same placement in a scratch session, with the clock arrival of every register at each
corner, clock gates left out:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Clock cells
     - Clock area (um2)
     - rx_clk arrival, slow (ns)
     - core_clk arrival, slow (ns)
   * - up to ``sg13g2_buf_16``, tool's clustering
     - 1,403
     - 56,764
     - 1.557 to 1.650
     - 1.773 to 2.036
   * - ``sg13g2_buf_4`` and ``sg13g2_buf_8``, root ``sg13g2_buf_8``
     - 1,404
     - 30,070
     - 1.535 to 1.576
     - 1.747 to 1.976

The stage now uses ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with an ``sg13g2_buf_8`` root, leaf clusters of 8 (the
kit's fanout limit) and 100 um between buffers, and repairs setup once more after hold repair and legalization.

.. list-table::
   :header-rows: 1

   * - Stage 4 run
     - Clock buffers
     - Hold buffers
     - Setup slow (ns)
     - TNS slow (ns)
     - Hold slow / fast (ns)
     - Area (um2)
   * - before
     - 2,168
     - 1,948
     - -1.518
     - -289.458
     - 0.310 / 0.090
     - 551,227
   * - after
     - 1,216
     - 712
     - +0.208
     - 0.000
     - 0.256 / 0.084
     - 446,391

Both runs are on estimated placement parasitics, at ``FIFO_DEPTH`` 16, the RTL default when they ran. The clock
arrivals after the fix are 1.509 to 1.602 ns for ``rx_clk`` and 1.747 to 2.012 ns for ``core_clk`` at the slow
corner, inside the specification's insertion and skew limits. The 712 hold buffers are still mostly on scan paths
between flops of different clock gates. We did not try to order the chains by clock gate.
