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

Global route
------------

We routed a copy of the ``top_cts_18`` database globally as the routing stage starts, without repair (the scratch
session of ``top_groute_trial_1`` to 3: the stage's layer adjustments with Metal4 and Metal5 at 0.05, 30 congestion
iterations, 8 threads), to read the skew on the routes. It stopped after 21 minutes::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The log gives no overflow count, so we have neither the overflow nor the skew on the routes. We did not route
``top_cts_16``, so we can't yet say whether the merged placement or this stage's changes brought the congestion.

Open
----

- The global routes of ``top_cts_18`` end congested (``top_groute_trial_4``). The next run routes with
  ``-allow_congestion`` to read the overflow by layer and region, and the same for ``top_cts_16``.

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

The tree on the merged placement
--------------------------------

We ran the clock stage on the merged flow's placement (``top_place_16``: the partition's 840.96 x 752.22 um outline,
write-port register files, SRAM data registers beside their pins) with 8 threads, and read the flat clock report
on the stage's estimates after each run. The tree itself held up. In ``top_cts_16``, with ``clock.tcl`` unchanged,
the top's flops spread over 0.229 ns at slow and the column taps of all five bands lay within 0.07 ns. What set the
skew was how the levels sat against each other:

- The partitions, matched by their means, ended 0.12 ns after the top's latest flop. Their own flops spread over
  0.33 ns against the top's 0.23, and the midway of their view's clock tree paths (1.665 ns) fell 0.065 ns short of
  their flat mean (1.73 ns after the pin).
- G0's SRAMs hang on the top layer of the control band and took core_clk 0.07 to 0.10 ns before those of G1 and G2
  in the channel, so they were the earliest sinks.

The late output-stage flops of ``top_cts_15`` (up to 4.383 ns) did not come back on this placement (3.826 ns at
most). The output FIFO's entries spread their 257 registers across the whole die width in the channel and the
output band, so each entry's gate has about 70 clones, and the four output lanes' gates 15 to 18 each.

Hold. Repair uses ``sg13g2_dlygate4sd3_1`` for hold. Of the 1,914 cells of ``top_cts_16``, 732 drove an SRAM data
input and 249 an ``out_data`` port buffer, about 100 drove scan inputs and logic, and the rest stood in chains ahead
of these cells. At fast the SRAM inputs need 0.37 to 0.41 ns of hold, while the macro clock arrives only 0.1 ns
ahead of its registers there and the 5% derate beyond the column tap takes about as much again::

    0.128    1.609 ^ u_core.g_group[1].u_memory.g_lane[1].macro_data_in[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.237    1.846 ^ hold13571/X (sg13g2_dlygate4sd3_1)
    0.248    2.094 ^ sram_hold_delay1167/X (sg13g2_dlygate4sd3_1)
   -0.157    1.410   clock reconvergence pessimism
    0.373    1.783   library hold time
             0.311   slack (MET)

Setup. After repair, out_ready missed setup at the output lanes' gate clones (-0.527 ns). Their clones shared the
gate's enable net, and repair buffered its 65 loads across the die by fanout alone, 3.3 ns from the pin to the
farthest gate, where the specification's budget gives 3.6 ns to the enables and the gate's clock arrives about
0.45 ns before its registers.

Changes
-------

- ``flow/tfb_top/place_pre.tcl``: each SRAM write-data register drives its pin through a ``sg13g2_dlygate4sd3_1``
  in the 5.68 um gap to its right in the same row, held with the registers during global placement
  (``top_place_17``). Hold at placement went from -0.707 to -0.168 ns at slow with ideal clocks.
- ``flow/tfb_top/clock.tcl``, partition match: the partitions' latest flop (pin arrival plus the view's max clock tree
  path, 1.847 ns) is matched to the latest top flop instead of mean to mean. It put one delay stage behind both
  muxes (``top_cts_17``).
- ``flow/tfb_top/clock.tcl``, SRAM match: each SRAM gets delay buffers beside its leaf until it meets the latest SRAM,
  one buf_2 for each of G0's four (``top_cts_18``).
- ``flow/tfb_top/clock.tcl``, gate enables: each enable net of more than eight gates and clones gets a buffer tree by
  location (groups of at most eight, buf_4 under buf_8), 16 nets and 109 buffers (``top_cts_18``).

Results
-------

Flat clock report at the clock stage (stage estimates for the top, the partition's sign-off extraction), in ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Skew
     - Insertion
     - Top flops
     - SRAMs
     - Partition flops
   * - top_cts_16
     - slow
     - 0.637
     - 4.196
     - 3.597 to 3.826
     - 3.325 to 3.428
     - 3.621 to 3.962
   * - top_cts_17
     - slow
     - 0.546
     - 4.181
     - 3.646 to 3.934
     - 3.403 to 3.508
     - 3.616 to 3.949
   * - top_cts_18
     - slow
     - 0.448
     - 4.181
     - 3.646 to 3.929
     - 3.502 to 3.534
     - 3.616 to 3.949
   * - top_cts_16
     - fast
     - 0.291
     - 1.775
     - 1.484 to 1.564
     - 1.378 to 1.400
     - 1.546 to 1.669
   * - top_cts_18
     - fast
     - 0.237
     - 1.771
     - 1.506 to 1.592
     - 1.427 to 1.461
     - 1.544 to 1.664

The stage's own timing after repair (placement estimates at sign-off's RC corners):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slow (ns)
     - TNS slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Hold cells by repair
     - Delay cells placed
     - Cells
     - Area (um2)
   * - top_cts_16
     - -0.527
     - -6.787
     - +0.304
     - +0.094
     - 1,914
     - 0
     - 73,271
     - 5,664,672
   * - top_cts_17
     - -0.680
     - -10.838
     - +0.260
     - +0.094
     - 1,203
     - 768
     - 73,348
     - 5,665,298
   * - top_cts_18
     - -0.186
     - -1.751
     - +0.258
     - +0.094
     - 1,208
     - 768
     - 73,317
     - 5,663,611

In ``top_cts_17`` repair still added a second delay cell at 755 of the 768 SRAM data inputs, since at fast one
leaves them short of the stage's 0.10 ns hold margin (+0.07 ns in the path above without the repair's cell), and 252
cells at the ``out_data`` port buffers. So the count at the SRAM inputs stays at two a pin: the delay cells of the
placement take the first in the gaps beside the registers, and legalization after hold repair moved cells by at most
147 um (198 um in ``top_cts_16``). ``top_cts_17`` was 0.15 ns worse in setup because the top moved 0.13 ns later
against the out_ready budget. With the enable trees the worst slack at the lanes' gates rose by 0.49 ns.

Global route
------------

We routed a copy of the ``top_cts_18`` database globally as the routing stage starts, without repair (the scratch
session of ``top_groute_trial_1`` to 3: the stage's layer adjustments with Metal4 and Metal5 at 0.05, 30 congestion
iterations, 8 threads), to read the skew on the routes. It stopped after 21 minutes::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The log gives no overflow count, so we have neither the overflow nor the skew on the routes. We did not route
``top_cts_16``, so we can't yet say whether the merged placement or this stage's changes brought the congestion.

Open
----

- The global routes of ``top_cts_18`` end congested (``top_groute_trial_4``). The next run routes with
  ``-allow_congestion`` to read the overflow by layer and region, and the same for ``top_cts_16``.

- Setup at the stage misses by 0.186 ns (TNS -1.75 ns, 23 endpoints), all on out_ready into the output lanes' gate
  clones. The path takes 0.82 ns through the pin's buffer and repeaters, 0.23 ns of logic and 1.45 ns of wire and
  rebuffer stages to lane 0's clones, which spread over 1 mm at the die's west end, and the gates' clock arrives
  0.45 ns (nominal) before their registers'. The specification's out_ready budget (3.6 ns to the enables) counts
  neither that lead nor the 5% derate on a 3.8 ns insertion. A repeated enable trunk to each lane, or a budget that
  counts the gate's lead, is the next step.
- Hold takes two delay cells at each SRAM data input (fast corner, 0.10 ns margin). Fewer would need the macros
  further ahead of their registers, which the skew can't spare.
- The flat report script stops on ``report_clock_skew`` (``can't read "clks"``) after it has written its verdicts, so
  ``make clock-report`` exits 1 with both corners passing and writes no arrivals table.
- The specification's clock-tree section still describes the partitions matched to the mean of the top's flops and
  the macros 0.3 to 0.4 ns ahead of their registers. It needs the latest-flop match and the SRAM match (macros now
  0.29 ns ahead of the flops' mean at slow).
