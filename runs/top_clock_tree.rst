Designed core_clk tree of the top
=================================

The clock report of the routed top (``top_sta_4``) read core_clk skew 1.519 ns and insertion 5.127 ns at slow
against the specification's 0.8 and 5.1 ns, and the top's own flops alone spread from 3.544 to 4.855 ns (design
review C5). We traced the spread to the tree of the clock stage and replaced that tree with one built by script.
Every run below starts from the same placed database (``top_place_10``) and the partition's routed views, with 4
threads.

Flat clock reports at the clock stage
-------------------------------------

``make clock-report`` read the top's netlist without parasitics before the routing stage, which left out every clock
wire of the top. The clock stage now writes its placement estimates of each corner (``4_cts_slow.spef``,
``4_cts_fast.spef``, ``flow/lib/clock.tcl``), and ``flow/sta.mk`` reads them while the clock stage is the newest
database. The old tree's figures below (``top_clock_1``) come from the database of ``top_cts_11`` with the same
estimates, after the nets that share a name with their buffer were renamed (``flow/tfb_top/net_names.tcl``). Without
that rename the SPEF reader misses their pins (``STA-1652``, 6,007 warnings in the first report of ``top_cts_12``),
so the clock stage now names such nets with the suffix ``_net`` itself.

Where the old tree spread
-------------------------

On placement estimates at slow (``top_cts_11``) the top's 9,861 flops took core_clk at 3.456 to 4.370 ns:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Arrival at slow (ns)
     - Cells below the mux
   * - free registers
     - 2,373
     - 3.488 to 4.370, mean 3.916
     - 13 to 14, 5 of them delay buffers
   * - gated registers
     - 7,488
     - 3.456 to 3.929, mean 3.674
     - 10 to 17, 0 to 9 of them delay buffers
   * - SRAM clock pins
     - 12
     - 3.249 to 3.369
     - 9 to 15
   * - partition pins
     - 4
     - 2.395 to 2.463
     - trunk, branch and 1 to 5 delay stages

- The tree builder puts the clock gates on a tree of their own (287 "macro" sinks) and the free registers on another
  (2,373 sinks), and pads the register tree with five delay buffers at its root to meet the gated branches. The
  free registers' tree covers the whole die from the mux, about 2,750 um of wire to each register. The latest
  flops, output-stage registers right above the mux, sit behind 3,400 um of clock wire (4.37 ns).
- Each gated branch is as deep as its gate's registers need, from 1 to 49 of them after cloning, and the tree
  builder pads the shallow ones, so gated registers had 0 to 9 delay buffers on their way.
- The trim after the tree builder took out 66 delay buffers, only where every register below stayed within 0.35 ns
  of the mean, and the split of over-fanout nets added 34 buffers. Neither touched the free registers' long
  paths.
- The SRAMs were tapped wherever a buffer arrived 0.6 to 0.9 ns before the mean, and came 0.61 ns ahead of it, not
  the planned 0.4 ns. The partitions were matched one by one with delay stages, but their flops came 0.36 ns after
  the top's mean.

The new tree
------------

``flow/tfb_top/clock.tcl`` finds the bands between the partitions and the macro rows by query, cuts the 420 um
control band into three layers of 140 um, and builds every level itself. Each top register is twelve cells below
the core_clk mux:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Built as
   * - band trunks
     - 3
     - one chain from the mux to the middle of each of the five bands, 963 um each, detours in the control band
   * - band splits
     - 4
     - three splits in two along each band (918, 459 and 230 um) into eight columns, mirror images
   * - branches
     - 2
     - buffers among the column's groups, the same two levels in every column
   * - group
     - 2
     - a clock gate or a ``sg13g2_buf_1`` pair buffer, then a group buffer; at most 64 registers within 200 um
   * - leaves
     - 1
     - ``sg13g2_buf_8`` with at most 8 registers

SRAMs hang on their column tap through two branch buffers and a leaf buffer. The partitions take the end of the east
trunk through an H whose four legs are alike, matched to the view's insertion of 1.550 ns (two delay buffers at its
root in ``top_cts_13``, none in ``top_cts_14``). axi_clk has the same count of cells from its mux, and five or six
delay buffers behind the mux meet the core_clk flops' mean, since its single chain lacks the load of the splits'
second branches. The stage made 1,100
gate clones (84 before), 1,478 group buffers, 1,856 leaf buffers and 323 branch buffers, and no clock net drives
more than 8 loads.

Results at the clock stage
--------------------------

Flat clock report of both levels, placement estimates of the clock stage for the top, the partition's routed
extraction (arrival midway between early and late, in ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Run
     - Skew
     - Insertion
     - Top flops
     - SRAMs
     - Partition flops
     - Verdict
   * - slow
     - top_clock_1 (old tree)
     - 1.121
     - 4.625
     - 3.456 to 4.370
     - 3.249 to 3.369
     - 3.881 to 4.214
     - FAIL
   * - slow
     - top_clock_2 (top_cts_13)
     - 0.497
     - 4.374
     - 3.895 to 4.127
     - 3.632 to 3.738
     - 3.846 to 4.129
     - PASS
   * - slow
     - top_clock_3 (top_cts_14)
     - 0.488
     - 3.998
     - 3.555 to 3.778
     - 3.290 to 3.389
     - 3.481 to 3.765
     - PASS
   * - fast
     - top_clock_1 (old tree)
     - 0.631
     - 2.194
     - 1.502 to 2.058
     - 1.428 to 1.578
     - 1.661 to 1.865
     - PASS
   * - fast
     - top_clock_2 (top_cts_13)
     - 0.251
     - 1.936
     - 1.666 to 1.774
     - 1.568 to 1.618
     - 1.693 to 1.818
     - PASS
   * - fast
     - top_clock_3 (top_cts_14)
     - 0.269
     - 1.739
     - 1.470 to 1.551
     - 1.365 to 1.389
     - 1.510 to 1.634
     - PASS

In ``top_cts_13`` the SRAMs came 0.319 ns before the flops' mean at slow (0.612 before), and the partitions' flops
met the top's mean within 0.012 ns. Along the tree at slow the column taps arrived within 0.068 ns of each other,
and the increments of the lower levels spread by 0.116 ns (branches), 0.056 (gate or pair), 0.077 (group buffer,
where the gate is about 0.04 ns slower than the pair buffer), 0.060 (leaf) and 0.057 ns (leaf to register).

The stage's own timing after repair, placement estimates at sign-off's RC corners:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Hold buffers
     - Cells
     - Area (um2)
   * - top_cts_11 (old tree)
     - +0.111
     - +0.148
     - +0.071
     - 179
     - 74,505
     - 5,741,846
   * - top_cts_13
     - +0.122
     - +0.270
     - +0.087
     - 713
     - 73,757
     - 5,753,518
   * - top_cts_14
     - +0.075
     - +0.249
     - +0.089
     - 1,372
     - 73,582
     - 5,750,695

Before repair the worst setup path of ``top_cts_13`` ended at the enable of an output-FIFO gate clone (-2.211 ns),
whose enable now reaches more clones, and repair buffered it. The worst hold before repair was at the SRAM data
inputs (-0.436 ns in ``top_cts_13``, -0.414 ns in ``top_cts_14``), which the smaller lead of the macros leaves with
less hold, so hold repair added 713 and 1,372 buffers. The 17 slew misses that remain after ``top_cts_13`` are all
on the SRAM data inputs of group 1, pins already on the pending list.

Global routes
-------------

The routed old tree had read 0.4 ns more skew than its clock stage, so each tree was also routed globally as the
routing stage starts (runs top_groute_trial_1 to 3, a scratch session with the stage's layer adjustments and no
repair), and the flat report read those routes' parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew slow
     - Insertion slow
     - Top flops slow
     - Skew fast
     - Verdict
   * - old tree (top_cts_11)
     - 1.383
     - 4.313
     - 2.854 to 4.074
     - 0.858
     - FAIL at both
   * - top_cts_13
     - 1.037
     - 4.062
     - 3.109 to 3.636
     - 0.530
     - FAIL at slow
   * - top_cts_14
     - 0.815
     - 3.857
     - 3.139 to 3.641
     - 0.373
     - FAIL at slow

On the routes of ``top_cts_13`` two things moved:

- The partitions came 0.19 to 0.40 ns after the top's mean. The estimates had given clock wires the platform's
  2.49 ohm/um, four times Metal4 and Metal5, so the top's longer tree read slow there and the match put the
  partitions late. The top now estimates clock wires with those layers' values (``flow/tfb_top/setup.tcl``).
- The H to the partitions ran along the strip right above their north edge, and its east half took twice the wire
  of its west half there (0.179 against 0.111 pF on one net), so u_link2 and u_link3 came 0.21 ns after the others.
  The H now runs along the top layer of the control band.

With both fixes (``top_cts_14``) the four partitions arrive within 0.021 ns of each other and 0.04 to 0.06 ns ahead
of the top's mean on the global routes. The miss left is the top's own spread. The column taps of the two lower
layers of the control band arrive 0.2 to 0.4 ns after those of its top layer, the channel and the output band
(2.49 to 2.87 ns at slow), though their buffers stand where they were placed: the global router takes the split
chains there round the crowded middle and bottom of the control band, up to twice their length.

Open
----

- Skew on the global routes of ``top_cts_14`` misses by 0.015 ns at slow. Next we would run the splits of every
  layer of the control band along its top layer, with an equal drop to each column tap, or route the clock nets
  first and match the column taps on those routes.
- The SRAMs come 0.31 ns ahead of the flops' mean on the estimates and 0.40 ns on the global routes, and hold repair
  at the stage grew from 179 to 1,372 buffers, with the SRAMs' data inputs the worst before repair.
- These figures are not routed and extracted. The clock stage of the shifted floorplan (the partition's shorter
  outline) has not run. The tree finds bands, columns, pins and the view's insertion by query, so it should follow
  without a change of settings.
- 1,100 gate clones load the gates' enable nets, and repair buffers them at this stage.
- scan_clk is still buffered by the tree builder, and its balance to the partitions is as before.
