Own checks: timing and power grid
=================================

Annatto-TFB is hardened in two levels. The link partition ``tfb_link`` is one layout, placed four times in
``tfb_top`` as ``u_link0`` to ``u_link3``, and the top times it by its Liberty view. Sign-off judges each level on its
own, so it never sees a path that crosses the partition boundary, the skew of ``core_clk`` across both levels, the
spread between the bits of a Gray pointer bus, or current density in the power grid. Five short scripts of our own
cover these. They run from ``flow/sta.mk``, and each has a bad input that must make it fail.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Target
     - Runs
     - Files
   * - ``make gray-report``
     - delay and spread of every Gray pointer bus and of the FIFO reset handshake, and the delay of the FIFO read
       data, in each of ``u_link0`` to ``u_link3``, flat, at slow and fast
     - ``scripts/gray_report.tcl``, ``scripts/flat_design.tcl``
   * - ``make flat-timing``
     - setup and hold of the flat design in ``func`` and ``shift``, at slow and fast
     - ``scripts/flat_timing.tcl``, ``scripts/flat_design.tcl``
   * - ``make clock-report``
     - skew and insertion of every clock at every flop and macro, flat, at slow and fast; these are also the
       clock-tree reports of the hand-off
     - ``scripts/clock_report.tcl``
   * - ``make link-inputs``
     - slack of every ``rx_data`` and ``rx_header`` bit of every partition against ``rx_clk<i>`` at the pin
     - ``scripts/link_inputs.tcl``
   * - ``make em-check``
     - current density of every supply wire and via of each level
     - ``scripts/em_check.py``, ``scripts/em_shapes.tcl``
   * - ``make sta-checks``
     - all five
     -

Every check prints one ``PASS`` or ``FAIL`` line for each corner or level and exits non-zero on a miss. A missing
database, netlist, SPEF or current file, an SDC warning that is not expected, an error or crash of OpenROAD or
OpenSTA, and a figure that cannot be measured (an ideal clock, a bus without a bounded path) all fail.

Limits
------

The figures are the specification's (Crossings, and Timing and Clock trees under Budgets).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Check
   * - Gray bus, datapath delay of each bit
     - 4.0 ns
     - ``gray-report``
   * - Gray bus, spread between its bits
     - 1.0 ns
     - ``gray-report``
   * - FIFO read data, entry to read register
     - 8.68 ns
     - ``gray-report``
   * - ``core_clk`` skew, every flop and macro of both levels
     - 0.8 ns
     - ``clock-report``
   * - ``core_clk`` insertion, late arrival at any flop or macro
     - 5.1 ns
     - ``clock-report``
   * - ``rx_clk<i>`` skew in one partition
     - 0.5 ns
     - ``clock-report``, ``link-inputs``
   * - ``rx_clk<i>`` insertion from the partition pin
     - 2.7 ns
     - ``clock-report``
   * - link inputs, setup and hold slack against the top's 4.5 ns and 1.0 ns input delays
     - 0 ns
     - ``link-inputs``
   * - flat setup and hold WNS in every mode
     - 0 ns
     - ``flat-timing``
   * - current over the LEF's DC limit, per wire and per via
     - 1.0
     - ``em-check``

The macros are planned about 0.4 ns ahead of their registers. The clock report gives that offset but does not
judge it, because the figure is approximate. ``axi_clk`` is reported beside ``core_clk`` and not judged either.

Inputs
------

Each check takes the newest database of each level (``6_final``, ``5_route``, ``4_cts`` or ``3_place``), and a level
counts as having a clock tree from ``4_cts`` on. Netlists and parasitics are taken as a pair, so that their names
agree:

- once sign-off has extracted a level: its ``layout/final.v`` and ``parasitics/CORNER.spef`` under ``LINK_SIGNOFF``
  or ``TOP_SIGNOFF`` (default ``build/signoff/tfb_link`` and ``build/signoff/tfb_top``),
- once the flow has routed a level: ``6_final.v`` and ``6_final.spef``, one nominal extraction that serves both
  corners,
- before that: a netlist written from the database by ``scripts/level_views.tcl``, fill and decap cells left out,
  and no parasitics.

Each report names the files that it read. Reports and logs go to ``build/sta`` (``STA_DIR``).

Gray-bus report
---------------

The report reads the flat design of ``scripts/flat_design.tcl`` in ``func``, one corner a session, so that each of
``u_link0`` to ``u_link3`` is timed with both levels' netlists and parasitics and both clock trees, in its place in
the top. The crossing bounds that it measures are the ones that the flat design adds for each copy.

A bus is the set of indexed first stages (``stage1[i]``) of one synchronizer instance. Four are expected in every
copy, and any other indexed first stage is reported as a bus too:

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Bus
     - Synchronizer
     - Clocks
   * - write pointer
     - ``u_fifo_read.u_write_sync``
     - ``rx_clk<i>`` to ``core_clk``
   * - read pointer
     - ``u_fifo_write.u_read_sync``
     - ``core_clk`` to ``rx_clk<i>``
   * - reset handshake to ``core_clk``
     - ``u_fifo_read.u_reset_half.u_sync``
     - ``rx_clk<i>`` to ``core_clk``
   * - reset handshake to ``rx_clk``
     - ``u_fifo_write.u_reset_half.u_sync``
     - ``core_clk`` to ``rx_clk<i>``

The two handshake bits (request and cleared) cross in one synchronizer under the pointers' bound, so they are judged
against the pointers' limits, although they change at most once per reset.

For each bit the report takes the bounded path from the other clock's flop (the ``set_max_delay
-ignore_clock_latency`` of the flat design). Its delay is the datapath from the launching clock pin to D, with the
constraints' 5% late derate. Its relative arrival is the launching flop's clock arrival plus that delay, less the
capturing flop's clock arrival, which is when the bit reaches D against the edge that samples it. The spread of a bus
is the range of its bits' relative arrivals, so the skew of both trees counts. The FIFO read data are the
``core_clk`` register inputs that the FIFO entries reach, each judged by its worst bounded path from an entry.

Each copy gets one table for each bus and one for the FIFO read data, each closing with its worst bit, and each
corner ends with a summary and one ``PASS`` or ``FAIL`` line. A bus that is not found, a bit without a bounded path
from the other clock, a first stage on the wrong clock, a missing FIFO read and fewer than 20 complete sections all
fail, as does a level without its clock tree. The make target joins both corners into ``build/sta/gray_report.txt``
(``GRAY_REPORT``), the report of the hand-off, and fails when either corner's verdict is missing from it.

Flat timing
-----------

``scripts/flat_design.tcl`` builds the flat design in OpenSTA. It reads the Liberty of one corner, the partition
netlist and then the top's, links ``tfb_top`` with the four copies, reads the top's parasitics and the partition's
once for each copy (``read_spef -path u_link<i>``), then the top's SDC for the mode.

The top's SDC times each partition by its Liberty, so the flat run adds the partition's own crossing bounds for each
copy, found by the same query as in the partition's SDC: pointer and handshake bits at 4.0 ns, lock status, the rx
reset input and the FIFO entries at 8.68 ns, each with its hold false path. The top's bounds on
``u_link<i>/rx_rst_n`` name the block's pin, which is no endpoint once the partition is read. Those four warnings
are expected, and the bound from the ``rx_rst_n<i>`` port takes their place. Every other SDC warning fails the run.

Clocks follow the top's SDC, which propagates them once ``::clock_tree_built`` is set. That is set only when both
levels have a tree. With a tree in the partition alone, ``rx_clk0`` to ``rx_clk3`` are propagated before the mode's
SDC is read, because their trees lie wholly inside the partitions, and ``core_clk``, ``axi_clk`` and ``scan_clk``
stay ideal.

``flat_timing.tcl`` reports setup and hold WNS and TNS, the worst endpoints of each path group, the worst path of
each kind, and unconstrained endpoints, which fail the run. It also prints the count of unannotated drivers, which is
not judged: the partition's clock-tree dummy loads have no net, and a net that crosses the boundary is annotated
only on the side whose SPEF has been read.

Clock report
------------

The clock report reads the flat design in ``func`` and takes, at every register clock pin of each clock, the early
and late arrival of its rising edge. Clock gates are not sinks. Skew is the spread of the arrivals midway between
early and late, so the 5% derates cancel, and insertion is the latest late arrival. For ``rx_clk<i>`` the insertion
counts from the partition pin, taken at the leaf pin that it feeds inside the partition. The report lists each level
apart (top flops, top macros, each partition), and ends with OpenSTA's own ``report_clock_latency`` and
``report_clock_skew`` for the propagated clocks. A ``.csv`` beside each report holds every sink's arrivals.

A clock that is still ideal is not measured and fails, so ``core_clk`` fails until the top has its tree.

Link inputs
-----------

For each partition, every ``rx_data<i>`` and ``rx_header<i>`` pin is timed flat against ``rx_clk<i>``, with the top's
input delays of 4.5 ns (max) and 1.0 ns (min) against the clock at the pin. The report gives the worst setup and
hold slack from each pin and the register that it reaches.

The input registers must stay on the balanced rx tree (review finding R7). An input register fails when its clock
arrival lies more than 0.5 ns from that of any other register of the partition's rx tree, which is where an early
branch shows. The check needs the rx tree and fails while ``rx_clk<i>`` is ideal.

Current density
---------------

``scripts/em_shapes.tcl`` writes the supply wires, the vias (with their cut count) and the supply pin shapes of every
cell, macro and partition from the level's final database. ``scripts/em_check.py`` reads the DC limits of every layer
from the technology LEF (``DCCURRENTDENSITY AVERAGE``, a single value or a width table) and every row of sign-off's
``ir/NET.current.csv`` (currents in amperes), and matches each row to the database:

- A row between two nodes of one layer is a wire. Its width is that of the supply wire that holds both nodes, across
  the direction of the row, and its limit is the layer's figure in mA per um of width. A via's metal on each routing
  layer counts as a wire too, because in a stack of vias the solver runs resistors along it.
- A row between two layers is a via on the cut layer between them, the nearest one within 5 um of both nodes (the
  solver put TopMetal1 nodes up to 4.7 um from a TopVia1 row on the top). The solver splits a via array into several
  rows, so their currents are added up for the via and compared with the limit per cut times its cuts.
- A row inside one shape of a cell's or macro's supply pin takes that shape's width. A row from a pin to the rail or
  to the next cell's pin, which no single shape holds, is judged at the layer's minimum width.

The report gives the worst ratio of current to limit for each net and layer. A ratio over 1.0 fails, as do a row
that matches no layer, wire or via, a layer without a limit, and a line that cannot be read. The check needs
sign-off's IR run of the level (``signoff run ... --only ir``), and fails while that has not run.

Failure demonstrations
----------------------

Each bad input is made by a script in ``tests/cases`` from the current database, or is kept there, and a make
target expects the failure and the line that names it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Bad input
     - Expected line
   * - ``gray-report-fails``
     - two delay cells ahead of the first stage of write pointer bit 2 in the partition netlist
       (``tests/cases/gray_detour.tcl``), read flat without the partition's parasitics
     - ``FAIL gray slow: ... u_link0 write pointer worst bit 2: delay ...`` under 4.0 ns with the spread over 1.0 ns
   * - ``flat-timing-fails``
     - twelve delay cells ahead of ``u_link2/wr_gnt`` in the top (``tests/cases/flat_detour.tcl``), a path that the
       partition's Liberty hides
     - ``FAIL flat func slow: ... setup WNS -`` and a violated endpoint in ``u_link2``
   * - ``clock-report-fails``
     - the input register of ``rx_data[5]`` clocked from the root of the rx tree (``tests/cases/early_rx_branch.tcl``)
     - ``FAIL clocks slow: ... rx_clk0 skew``
   * - ``link-inputs-fails``
     - the same early branch
     - ``FAIL link inputs slow: link 0: 1 input registers off the balanced tree``
   * - ``em-check-fails``
     - a Metal4 strap carrying 5 mA (``tests/cases/em_over_limit``), and a row on no wire
       (``tests/cases/em_unmatched``)
     - ``1 layers over`` and ``1 rows unmatched``

Last results
------------

The figures below come from one ``make sta-checks`` run, with ``tfb_link`` at ``6_final`` (routed, with the flow's
own extraction) and ``tfb_top`` at ``4_cts`` (clock tree built, timing repaired, not routed). ``TOP_ODB`` named a copy
of that database, so that every check read the same one while the flow went on. Neither level had been through
sign-off, so the top was timed without parasitics and the partition with the flow's nominal extraction at both
corners.

.. list-table::
   :header-rows: 1
   :widths: 30 28 28 14

   * - Check
     - Slow
     - Fast
     - Result
   * - Gray buses (4), longest delay
     - 0.764 ns
     - 0.322 ns
     - pass
   * - Gray buses (4), widest spread
     - 0.199 ns (write pointer)
     - 0.087 ns
     - pass
   * - flat ``func``, setup / hold WNS
     - 0.421 / -1.432 ns
     - 2.805 / -0.615 ns
     - fail
   * - flat ``shift``, setup / hold WNS
     - 24.950 / -1.567 ns
     - 27.151 / -0.725 ns
     - fail
   * - ``core_clk`` skew / insertion
     - 1.578 / 4.161 ns
     - 0.676 / 1.793 ns
     - fail
   * - ``core_clk`` macros from the flops' mean
     - -0.463 ns
     - -0.198 ns
     - reported
   * - ``rx_clk<i>`` skew / insertion from the pin
     - 0.126 / 1.265 ns
     - 0.055 / 0.547 ns
     - pass
   * - link inputs, worst setup / hold slack
     - 4.996 / 0.704 ns
     - 5.137 / 0.837 ns
     - pass
   * - current density
     - not run
     -
     - fail

What the failures show:

- The ``core_clk`` skew at slow is the top's own spread and the levels' offset together. The top's flops arrive
  from 2.340 to 3.700 ns, 1.36 ns apart on their own, and the partitions' flops later still, from 3.168 ns
  (``u_link0``) to 3.918 ns (``u_link2``). Each partition's tree is only about 0.3 ns wide.
- The worst ``func`` hold misses are on the SRAM data inputs (``A_DIN``), whose clock pins are early, and on the
  scan inputs of the AXI slave's write data registers on ``axi_clk``. In ``shift`` the worst is
  ``cfg_link_enable[2]``. The top had no parasitics in this run, so the hold figures will move with the top's
  routing.
- Current density was not measured, because sign-off's IR run has not been made on either level.

As a trial of the script only, ``em_check.py`` was run on the partition's ``6_final`` database with currents from
OpenROAD's own ``analyze_power_grid``, at the typical corner with the default activity and fed over all the
partition's supply pins. Every one of its 238,867 rows matched a wire, via or pin, and the worst ratio was 0.222
(Metal1 rail of ``VSS``), with vias at 0.073 or less. These currents are not sign-off's, and the figure only shows
that the check reads and matches a real grid.

Runs on the routed levels
-------------------------

``make sta-checks`` on the netlists and sign-off extractions of ``tfb_link_rebuild`` and ``top_signoff_3`` (run
``top_sta_1``; figures and paths in the run record top_closure, excerpt in runs/top_clock_report.txt):

- Gray-bus report and link inputs: pass at slow and fast.
- Flat timing: fails. Functional setup -1.181 ns at slow, hold -0.037 ns at fast; shift hold -0.415 ns at slow with
  the shift SDC that cuts hold to scan flops' D pins.
- Clock report: fails at slow, core_clk skew 1.294 ns and insertion 5.106 ns (limits 0.8 and 5.1); passes at fast.
- Current density: the first run left 3,043 rows of the top unmatched (the via metal and via reach above were
  missing), and failed. With both (run ``top_em_2``) it passes: tfb_top at 0.936 of the DC limit, tfb_link at 0.143,
  no row unmatched; ``em-check-fails`` still fails on both bad inputs.

``make gray-report`` read flat on the netlists and sign-off extractions of ``tfb_link_signoff_2`` and
``top_signoff_6`` (run ``top_gray_1``, excerpt in runs/top_gray_report.txt) passes at slow and fast, 20 sections a
corner, about two minutes a corner on four threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, worst of the four copies
     - Slow
     - Fast
   * - Gray bus, longest delay
     - 0.753 ns (write pointer bit 4)
     - 0.306 ns (write pointer bit 4)
   * - Gray bus, widest spread
     - 0.219 ns (write pointer)
     - 0.089 ns (write pointer)
   * - FIFO read data, longest delay
     - 1.615 ns (``word_data[57]``)
     - 0.598 ns (``word_data[57]``)

The crossings lie wholly inside the partition, so the four copies have the same delays. They differ only in the
top's clock arrival at each copy (``core_clk`` at the write pointer's first stages from 4.276 ns in ``u_link0`` to
4.417 ns in ``u_link3`` at slow), which moves every bit of a bus alike and changes no spread by more than 1 ps.
``gray-report-fails`` fails as expected, with write pointer bit 2 at 1.724 ns and a spread of 1.239 ns in every copy.
