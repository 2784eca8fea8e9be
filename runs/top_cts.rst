Clock tree of the top level
===========================

The clock stage (``make top-cts``, ``flow/lib/clock.tcl`` with ``flow/tfb_top/clock.tcl``) builds core_clk and axi_clk
from their east pins. Each has a trunk of five ``sg13g2_buf_8`` repeaters, 400 um apart, to the middle of the control
band, where both clock muxes are placed. The tree builder works below the muxes and the clock gates. The four
partitions and the twelve SRAMs are taken off core_clk while it runs and get their own branches afterwards. Every
branch that arrives early is then delayed with ``sg13g2_buf_2`` stages in front of its pin, at the slow corner, until
the partitions' flops (pin arrival plus the 1.67 ns insertion of their timing view) and the axi_clk registers meet the
mean of the top's core_clk registers, and the SRAMs arrive 0.4 ns before it. Timing is then repaired with propagated
clocks, after the SDC is read again with the tree built.

Both runs took the placed database of ``top_place_5`` and the views of the routed partition.

Gated branches
--------------

A first trial with a list of nets for the tree builder (so that it would not buffer the trunk again) left the gated
branches unbalanced. The registers spread from 2.95 to 5.48 ns at the slow corner. The latest were output FIFO
entries, whose 258 registers span all four lanes behind one clock gate::

    0.19   11.80 ^ u_core.u_output_stage.g_fifo_entry[5].u_gate.u_gate/GCLK (sg13g2_slgcp_1)
    ...
    0.76   13.78 ^ clkbuf_leaf_43_u_core.u_output_stage.g_fifo_entry[5].entry_clk/X (sg13g2_buf_8)

A gate whose registers spread over more than 600 um is now cloned, once for each twelfth of the die (four columns,
three rows) that holds its registers, and each clone sits among its own registers. The tree builder then runs over
every clock net with its own latency balancing. In ``top_cts_1`` it padded branches with 300 delay buffers and the
core_clk registers spread over 1.27 ns. In ``top_cts_2`` a delay buffer is taken out again where every register below
it stays within 0.35 ns of the mean without it (97 of them).

Results
-------

Clock arrivals at the slow corner, placement parasitics, from the stage reports:

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk registers (ns)
     - Spread (ns)
     - axi_clk mean (ns)
     - Partition flops (ns)
     - SRAM clock pins (ns)
   * - top_cts_1
     - 4.071 to 5.337, mean 4.694
     - 1.266
     - 4.387
     - 4.63 to 4.67 before repair
     - 4.30 to 4.35 before repair
   * - top_cts_2
     - 3.881 to 4.860, mean 4.357
     - 0.979
     - 4.083
     - 4.33 to 4.38 before repair
     - 3.91 to 4.00 before repair

At the fast corner the core_clk registers of ``top_cts_2`` arrive from 1.863 to 2.439 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - TNS (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Hold buffers
     - Worst setup endpoint
   * - top_cts_1
     - -2.950
     - -5.196
     - +0.056
     - -0.082
     - 5,482
     - ``u_axi_reset_sync.stage1``
   * - top_cts_2
     - -0.400
     - -3.407
     - +0.075
     - -0.033
     - 5,176
     - clock gating check of a cloned gate

In ``top_cts_1`` the reset inputs counted from the mean arrival of the tree, which added 4.7 ns of insertion to an
asynchronous input against its 8.68 ns bound. Their input delays now count from the clock's source edge.

The worst setup path of ``top_cts_2`` ends at the enable of a clone in a descriptor queue. The enable net now reaches
every clone of that gate, and its ``sg13g2_nor4_1`` drives 0.102 pF with a slew of 2.66 ns::

    4    0.102    2.659    2.152   11.799 ^ _55133_/Y (sg13g2_nor4_1)
                                    -0.400   slack (VIOLATED)

Repair at this stage only sizes and buffers for timing. The routing stage repairs slew and capacitance first.

The SRAMs' ``A_DIN`` pins, which missed hold by about 0.7 ns after placement, meet hold once the macros are clocked
0.4 ns early and delay buffers are added (5,176 in all). The fast-corner hold misses that remain are on paths from
``out_ready``.

Open
----

- The core_clk registers spread over 0.78 ns when the balance ends (4.088 to 4.872 ns) and over 0.98 ns after
  repair and legalization (3.881 to 4.860 ns). With the SRAMs about 0.4 ns before the mean, every flop and macro
  across both levels spreads over about 1.0 ns against the specification's 0.8 ns. The latest registers are still
  behind the tree builder's delay buffers, and the earliest moved in repair, which we have not traced.
- Insertion is at most 4.86 ns at a top register, under the 5.1 ns limit, on placement parasitics only.
- Figures rest on placement parasitics. The routed and extracted figures are in the routing record.
