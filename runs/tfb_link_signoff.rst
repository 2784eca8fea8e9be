Sign-off of the link partition
==============================

We ran ``signoff run signoff/tfb_link.toml`` on each routed GDS of the partition, with 8 threads. Every run is at
``FIFO_DEPTH`` 10. The first took the GDS of the first routed run, and the second the rebuild with the fixes that
the first one called for. The third and fourth took a rebuild with up to three rounds of antenna repair.

First run
---------

.. code-block:: text

   ERROR bench        the bench does not build: %Error-MODMISSING: rtl/tfb_sram.sv:11:5: Cannot find file
                      containing module: 'RM_IHPSG13_1P_512x64_c2_bm_bist'
   FAIL  electrical   slew/func/slow_1p08V_125C: 4220 pins over; worst entries[158]$_DFF_P_/SCE 87.37 ns
   FAIL  electrical   port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  slack        hold/func/slow_1p08V_125C: -0.003952 ns, rx_data[63] to input_data[63]$_DFF_P_/D
   FAIL  slack        hold/shift/fast_1p32V_m40C: -0.11292 ns, lock_late$_DFF_P_/Q to
                      u_fifo_read.u_lock_sync.stage1$_SDFF_PN0_/D; 21 of 8414 endpoints miss
   FAIL  antenna      3 nets break an antenna rule: rx_data[18] on Metal3 at hold2232/A (ratio 381.54)

The partition is tested in place by the top's bench, which needs the page buffer's SRAM, so the configuration now
names that macro. The scan enable is held by case analysis in the SDC, and ``buffer_ports`` and ``repair_design``
pass over such an input, so its pin drove all 4,220 scan pins. Placement now lifts the case analysis until the
enable has its buffer tree. The scan outputs were wired straight to the last flop of each chain, and each now has a
buffer.

In shift every flop runs on ``scan_clk`` through its domain's clock mux. The ``rx_clk`` tree reaches its registers
about 0.5 ns before the ``core_clk`` tree at the slow corner, so the crossings from ``rx_clk`` into the
synchronizers' first stages failed hold. In shift these data pins take nothing, because every flop loads its scan
input, so the shift mode now cuts their hold check from registers as the functional mode does. The link reset keeps
its own. The first try also cut the hold of ``rx_rst_n`` into its synchronizer, which the early run of CI failed
(``port_hold: 1 ports are timed against a clock for setup, with hold cut``).

The miss on ``rx_data[63]`` came from the flow's 0.10 ns hold margin, which the routed parasitics took away.
Hold repair had put its delay between the pin and the input buffer, which also left the long wires that broke the
antenna rule. The clock tree stage now puts an ``sg13g2_dlygate4sd3_1`` behind the input buffer of every link
input before hold repair.

Second run
----------

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed3, ones: %Error: tfb_read_issue.sv:161: Assertion failed
   FAIL  antenna      1 nets break an antenna rule: rx_data[40] on Metal2 at input37/A (ratio 339.37, at most 200.00)
   SIGNOFF FAIL tfb_link (not signed off): 25 passed; failed: gatesim, antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, slow (ns)
     - +0.285
     - +0.226
   * - hold slack, worst mode and corner (ns)
     - -0.168
     - +0.035 (shift, fast)
   * - hold slack, functional, slow / fast (ns)
     - -0.004 / met
     - +0.330 / +0.102
   * - slew misses
     - 4,220 pins
     - 0
   * - antenna nets
     - 3
     - 1
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - cell area (um2), utilization
     - 415,594
     - 416,203, 64.0%
   * - power, IR drop
     - not run
     - 15.98 mW, 0.045%
   * - mutants caught
     - not run
     - 86.7% (control 95.0%)

The second run recorded its figures in ``runs/signoff.csv``. The clock arrival at the slow corner is 1.348 ns for
``rx_clk`` and 1.928 ns for ``core_clk`` (mean of the registers), so the input register's insertion is within the
specification's 2.7 ns.

The configuration first gave the link reset a second entry for the shift mode. The crossing search does not
search shift (``note: mode shift only shifts scan chains, and was not searched``), and the entry failed as matching
nothing, so the reset has only its functional entry.

Third and fourth runs
---------------------

The rebuild with three antenna rounds left no antenna net. The third run recorded its figures in
``runs/signoff.csv``, and the fourth, on the same GDS, held them to that record:

.. code-block:: text

   OPEN  bench        16 of 17 items passed
           fail run/test=stall_long: BENCH FAIL stall_long: 3 errors, after: ERROR at 270542.6 ns: orbit 0022
           link 3 status LINK_LATE, expected LINK_PRESENT
   OPEN  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from ones: %Error: tfb_descriptor_queue.sv:155: Assertion failed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN tfb_link (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

Every layout, timing and deck check passed. The four open checks come from the top's bench and RTL, which changed
between the second and third runs, and they stand in ``signoff/pending``. The figures of the fourth run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional, slow (ns)
     - +0.227
   * - hold slack, functional, slow / fast (ns)
     - +0.334 / +0.103
   * - hold slack, shift, fast (ns)
     - +0.035
   * - clock arrival, slow, ``rx_clk`` / ``core_clk`` (ns)
     - 1.349 / 1.932
   * - clock slew at typical (ps)
     - 60.5
   * - placed cells, cell area (um2), utilization
     - 18,945, 416,214, 64.0%
   * - power at typical, IR drop
     - 15.98 mW, 0.045%
   * - DRC, router violations, antenna nets
     - 0, 0, 0

``doc/images/tfb_link.png`` was drawn from this GDS by ``make tfb_link-picture``, and now shows the build in the
62% outline (run record tfb_link_outline).

What is open
------------

- ``bench`` fails its ``stall_long`` run with the current testbench and top RTL, so ``coverage`` and ``mutants``
  cannot run. The second run, before those changed, passed all three (mutants 86.7%, control 95.0%).
- ``gatesim`` fails on both netlists from the all-ones start, at the assertion of ``tfb_descriptor_queue`` in the
  top's RTL, and in ``stall_long`` as on RTL. The 33 other runs of each netlist pass.
- IR drop is computed with the grid fed over all its Metal5 supply pins, and no ``power.sources`` are given. The top
  joins those pins from TopMetal1 only where its straps cross them, so the 0.045% is a lower bound, and it does not
  include the top's own drop.
- The liberty views are written from the flow's own extraction (``6_final.spef``), not from sign-off's parasitics.

Sign-off pass
-------------

The packer change (four waiting frame ends) moved the partition's RTL, so the flow rebuilt it from synthesis with
``make tfb_link-gds tfb_link-views`` and ``signoff run signoff/tfb_link.toml -j 8 --record`` judged the new GDS. The
pending rows of the earlier runs no longer failed and were removed. The verdict::

   PASS  slack        30 of 30 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tfb_link: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner (ns)
     - +0.007
   * - hold slack, worst mode and corner (ns)
     - +0.083
   * - utilization (cells over core)
     - 65.1%
   * - cells placed (final), cell area
     - 19,310, 423,693 um2
   * - power on the workload, typical corner
     - 16.73 mW
   * - static IR drop
     - 0.046% (every Metal5 pin fed, so a lower bound)
   * - lines, branches covered; mutants caught (all, control)
     - 100%, 100%; 90%, 100%

The setup margin is thin. The worst path at the slow corner runs from the beat buffer's read index through the head
mux into the port register (``u_beat_buffer.read_index[0]`` to ``wr_words[2]``) and ends 7 ps inside the period, so any
later change to the partition must be timed again before the top takes its views.
