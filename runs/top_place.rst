Placement trial of the top level
================================

We took ``tfb_top`` through synthesis, floorplan, scan insertion and placement with timing repair, using the stage
scripts of ``flow/lib`` and the top's own ``flow/tfb_top`` scripts. The four partitions are one hardened block. Its
abstract and its timing views (slow, typical, fast, one corner a session) were written by
``flow/tfb_top/link_views.tcl`` from the partition's placed database of that time, which had no clock tree.
Timing is at the slow corner with ideal clocks, 5% derates and the locked uncertainties, from ``sdc/tfb_top_clocks.sdc``
and ``sdc/tfb_top_func.sdc``.

.. image:: top_place.png

The picture of run ``top_place_3`` was drawn by ``flow/tfb_top/picture.tcl`` and ``flow/tfb_top/picture.py``
(partitions green, SRAMs blue, cells yellow, blockages hatched, pins red).

Floorplan
---------

The floorplan script finds the partitions by ``u_link<i>`` and the SRAMs by the ``group<g>`` and ``lane<k>`` tokens of
their instance names, and places them as below.

.. list-table::
   :header-rows: 1

   * - Item
     - Used
   * - die
     - 3,500 x 1,950 um, core from (17.76, 18.90) to (3,481.92, 1,927.80)
   * - partitions
     - 840.96 x 790.02 um at y = 34.02 um, 870.72 um apart, so channels of 29.76 um
   * - rows below the partitions
     - 4 rows (15.12 um) for the buffers of the link inputs
   * - control band
     - 283.5 um, from the partitions' north edge to G0
   * - G0, G1
     - R0 and MX, back to back with a 9.0 um gap
   * - channel between G1 and G2
     - 99.7 um
   * - G2
     - R0
   * - output band
     - 137.5 um to the core edge
   * - gaps in a macro row
     - 72.3 um between macros, 72.5 um to the die edges; soft blockages over them
   * - halos
     - 10 um hard blockage around each SRAM; hard blockages over the channels and beside the outer partitions

The control band takes the height that the partitions leave, once the output band (140 um planned), the channel
(100 um) and the G0 to G1 gap (10 um) are set from the north. Each macro column is centred within 21 um of the
partition below it.

Two floorplan runs failed in the power grid with ``PDN-0179`` (``Remaining channel ... on Metal1``): rows beside the
outer partitions and below them left pieces of Metal1 rail that no TopMetal1 strap crossed. We removed the row pieces in
the channels and beside the partitions, and added a TopMetal1 and TopMetal2 ring in the core margin that the rails reach.
``check_power_grid`` then reported every shape of VDD and VSS connected. In ``top_place_3`` each SRAM has 884 vias
from its Metal4 supply pins to the Metal5 straps and 130 to 137 on to TopMetal1, and each partition has 352 to 368 vias
from its Metal5 supply pins to TopMetal1.

Cells
-----

Counts are standard cells, the 12 SRAMs and 4 partitions aside. Every constant pin has its own tie cell, none shared:
``sg13g2_tiehi`` on each flop's reset pin and on the SRAMs' ``A_DLY`` and ``A_BM`` pins, ``sg13g2_tielo`` on the BIST
pins and on the top's scan outputs, 16 of which scan stitching removes. Sharing ties up to the fanout limit of 8 would
leave at least 1,551 of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - Ties
     - Flops
     - Cell area (um2)
   * - top_place_2
     - synthesis
     - 51,198
     - 12,422
     - 9,915
     - 831,339
   * - top_place_3
     - placement
     - 57,522
     - 12,406
     - 9,915
     - 1,035,019

Without ties the top holds 38,776 cells at synthesis, against the 15,000 planned. Placement adds 670 port buffers,
5,641 buffers in design repair and 29 more in timing repair. The cells fill 53% of the rows.

Timing
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Worst endpoint
   * - top_place_1
     - first run
     - -2.589
     - -11.381
     - -2.043
     - ``u_axi_reset_sync.stage1``
   * - top_place_2
     - reset input delays; views with propagated clocks
     - -1.095
     - -6.864
     - -1.561
     - ``scan_out[31]``
   * - top_place_3
     - views with ideal clocks and no clock tree paths
     - -0.338
     - -0.517
     - -0.707
     - ``u_core.header_data[16]``

In ``top_place_1`` the input delay of ``axi_rst_n`` was half an axi_clk period, 8.68 ns, and counted against its
8.68 ns bound as well. Every reset input now has half a core_clk period. The partition's views of that run carried
clock tree paths of its unbuffered clock nets, so a top with ideal clocks saw ``wr_data`` before its launching edge::

    0.000    0.000 ^ u_link0/core_clk (tfb_link)
   -2.199   -2.199 ^ u_link0/wr_data[4] (tfb_link)

Views written with propagated clocks (``top_place_2``) put the same unbuffered tree into every output arc, 3.25 ns on
``scan_out[7]`` and 4.63 ns on ``wr_data[3]``. The views are now written with ideal clocks and without the clock tree
path groups, so that both levels are timed alike until the partition has its tree.

Run ``top_place_3`` by clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - core_clk
     - -0.338 (2 endpoints)
     - -0.707
   * - axi_clk
     - +2.282
     - +0.170
   * - rx_clk0 to rx_clk3
     - +1.604 or more
     - +0.471 or more
   * - reset bounds
     - +1.532
     -

The two failing endpoints are bits 16 and 17 of the timeframe header register in ``tfb_core``. Their path starts at the
merger's ``head_valid`` and runs through its oldest-orbit selection (``candidate``, ``oldest``, ``pick``, ``match``)
into the header fields in the same cycle, 17 cells deep. One ``sg13g2_nand3_1`` drives 0.150 pF there and takes
1.82 ns, which repair left undone::

    1    0.150    2.037    1.823    7.835 v _60789_/Y (sg13g2_nand3_1)
                                    -0.338   slack (VIOLATED)

The hold misses are the SRAMs' ``A_DIN`` pins, which need about 1.0 ns of hold at the slow corner. They are left to the
clock tree stage, where the macros are clocked ahead of their registers and hold is repaired.

Placement by make
-----------------

``top_place_3`` came from a scratch script that ran the same stage scripts. ``make top-place`` now runs them in the same
order (views, synthesis, floorplan, placement), and the make runs below replace it.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition views
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Worst endpoint
   * - top_place_4
     - placed partition, ideal clocks
     - -0.865
     - -5.568
     - -0.709
     - ``u_core.u_free_list.release_page[18]``
   * - top_place_5
     - routed partition, with its tree
     - -0.068
     - -0.195
     - -0.707
     - ``u_core.u_merger.long_age[1]``

``top_place_4`` used the views of ``top_place_3`` and the RTL of its day, in which the core reset synchronizer had lost
two flops (50,964 cells at synthesis against 51,214), so the two runs do not compare cell for cell. Its worst path
runs from a descriptor queue's ``page_tail`` to the free list, 20 cells deep, and again one weak gate drives a long
wire that repair left alone::

    1    0.169    2.190    1.953    8.253 ^ _47125_/Y (sg13g2_a22oi_1)
                                    -0.865   slack (VIOLATED)

For ``top_place_5`` the views were written from the partition's routed database and its parasitics, with its own SDC,
propagated clocks and no driving cell on the clock ports, one corner a session (``flow/tfb_top/link_views.tcl``). Its
arcs now hold the partition's clock tree, 1.53 to 1.81 ns at the slow corner, which the top counts only once its own
tree is built. The merger's ``header_data`` registers of ``top_place_3`` meet timing in ``top_place_5`` with 0.21 ns
to spare (bit 29, from ``stat_links_taken[1]``, 19 cells). Here too a weak gate on a long wire takes the largest share,
a ``sg13g2_nor3_1`` with 1.43 ns. The misses of these runs come from such gates, which placement repair leaves
as they are, and not from the depth of the logic, so we see no need for an RTL change.

Not checked
-----------

- No clock tree, routing or parasitic extraction: every figure rests on placement estimates and ideal clocks, and the
  partition's views come from a placed database without a tree.
- Shift mode was not timed. The partition's views hold only the functional arcs.
- With scan ports on the west edge, the functional budgets of the partitions' scan pins (half a period) meet wires of
  up to 3.4 mm. They passed in ``top_place_3`` but depend on the partition keeping its scan pins close to its chains.
- The early check (``signoff run signoff/tfb_top.toml --early``) passed on the database of ``top_place_3`` and on the
  synthesized netlist, with SIGNOFF PARTIAL.

Write ports, SRAM data registers and repair buffers
---------------------------------------------------

Three findings of the closure review of the routed design concern the top's placement (C3 write-port routes, C4 SRAM
data-input slew, C7 placement setup). We judged every change at placement and on a quick global route of a copy of
the placed database without repair (10 congestion iterations, nets over 500 pins left out), with the partition's views
of ``top_place_10`` and 4 threads. Timing is at the slow corner with ideal clocks and sign-off's RC scaling.

Cause of the placement miss (C7). The free list's release register of ``top_place_10`` takes the descriptor queue's
tail page (``page_tail - 1`` and a 32-entry mux) through three fanout trees of ``sg13g2_buf_1``, each stage with
eight loads taking 0.4 to 0.6 ns::

     4    0.056    0.359    0.403    1.129 ^ fanout3709/X (sg13g2_buf_1)
     7    0.067    0.428    0.516    1.645 ^ fanout3703/X (sg13g2_buf_1)
     8    0.058    0.370    0.488    2.133 ^ fanout3702/X (sg13g2_buf_1)

``repair_design`` buffers fanout and slew with the weakest buffer of the library. With ``sg13g2_buf_1`` left out
(``top_repair_1``, the same global placement, repair and timing repair otherwise unchanged) the trees came out of
buf_2 and up, and setup went from -0.711 to +0.024 ns. The RTL's structure is not the cause, so it stays as it is.
Every stage of the top now leaves buf_1 out (``flow/tfb_top/setup.tcl``).

Changes (``flow/tfb_top/place_pre.tcl``, ``flow/tfb_top/place_repaired.tcl``):

- Each partition's write port is found from the fanout of its control pins (``wr_*`` without ``wr_data``). The 427
  registers reached from that partition alone, the grant register included, are laid out as a register file right
  above the pins and held during global placement. Each row holds one clock net (one descriptor entry behind its gate),
  in the order of the pins that feed it, and every other row is left to the logic.
- Every control pin gets a buf_4 of its own on the three rows right above it, and two rows over each partition's north
  pins hold no cells.
- Each SRAM's write-data registers stand beside their ``A_DIN`` pins and its output registers beside their ``A_DOUT``
  pins, on the four rows outside the halo on the pin edge (the G1 and G2 registers in the channel).
- Write-data registers whose next scan flop stands over 40 um away drive their chain through a buf_2 (158 of 768).
- The 40 write-port nets over the fanout limit lose the repair's buffers and get a tree by location (91 buffers).
- Global placement holds the G1/G2 channel to 80% density with a partial blockage, which goes before legalization.
- Placement repair keeps 20% below the slew and capacitance limits, and so does the repair on the global routes
  (``flow/tfb_top/global_route.tcl``). ``flow/lib/place.tcl`` takes the margins from ``place_repair_margins``, which the
  partition leaves unset.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS / TNS (ns)
     - Quick global route, setup WNS / TNS (ns)
     - ``wr_*`` routes, sum / longest (um)
   * - top_place_10
     - before
     - -0.717 / -2.702
     - -1.903 / -61.55
     - 53,971 / 1,008
   * - top_place_11
     - register file (columns by net name), buf_1 left out, margins, trees
     - +0.038 / 0.000
     - -1.409 / -50.35
     - 35,143 / 454
   * - top_place_12
     - pin buffers, columns in pin order, scan buffers
     - +0.012 / 0.000
     - -0.955 / -63.94
     - 4,709 / 79
   * - top_place_13
     - output registers beside ``A_DOUT``
     - +0.021 / 0.000
     - -1.601 / -31.71
     - 4,536 / 65
   * - top_place_14
     - G1/G2 channel held to 80% in global placement
     - +0.019 / 0.000
     - -1.215 / -18.86
     - 4,651 / 72

Before and after, ``top_place_10`` against ``top_place_14``:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_10
     - top_place_14
   * - hold at slow (SRAM data inputs, left to the clock stage)
     - -0.698 ns
     - -0.707 ns
   * - ``u_link3/wr_last`` on the global routes
     - 79 um (pins 61 um apart)
     - 29 um to its buffer
   * - worst ``A_DIN`` slew at placement, G0 / G1 / G2
     - 0.579 / 0.279 / 0.564 ns
     - 0.206 / 0.196 / 0.194 ns
   * - worst ``A_DIN`` slew on the global routes (pins over 0.595 ns)
     - 0.609 (1) / 0.965 (20) / 1.590 (1) ns
     - 0.221 / 0.212 / 0.213 ns (none)
   * - standard cells
     - 59,976
     - 61,417
   * - buf_1 / buf_2 / buf_4 / buf_8 / buf_16
     - 6,897 / 141 / 454 / 919 / 0
     - 2 / 7,168 / 263 / 1,409 / 1,010
   * - design area
     - 5,521,146 um2 (73%)
     - 5,589,533 um2 (74%)
   * - legalization after repair, mean / largest move
     - 5.1 / 210.7 um
     - 6.6 / 229.2 um
   * - global routes, overflow / wire length
     - 0 / 7,520,680 um
     - 0 / 7,958,476 um

In ``top_place_11`` three G2 data inputs read up to 1.207 ns on the global routes: stitching by location had hung
the next scan flop, on the far side of the macro, on their registers. ``top_place_12`` had one ``A_DOUT`` pin at
0.092 pF against its limit of 0.064 pF, whose output register global placement had put away from the macro, so
``top_place_13`` places the output registers by their pins too. Its quick global route ended with 15 overflow on
Metal5, and its worst path, link 2's ``page_valid`` into the group 0 arbiter's ``write_row`` (-1.601 ns), has a
drive-1 register on 0.180 pF and an a22oi_1 on 0.102 pF. The largest legalization moves are the repair's ``wire``
buffers (buf_8) that it puts on long northbound wires over the G0 and G1 rows, as in ``top_place_10``.

The clock stage on ``top_place_13`` (``top_cts_p13``, the committed ``flow/tfb_top/clock.tcl``) ended at -3.659 ns of
setup at slow (TNS -18.17 ns), against +0.111 ns in ``top_cts_11``. The G1/G2 channel held 78% of its full-width row
area at placement (63% in ``top_place_10``), since it now holds the G1 and G2 write-data registers as well, and 92%
after the tree. Legalization after hold repair then moved cells by 15.3 um on average and up to 296 um (HPWL +18%),
and took the timeframe header's logic (``header_load`` to ``header_data[46]``, 22 stages) out of the channel into the
output band, each stage on about 0.07 pF::

     1    0.078    0.451    0.666    5.938 v _58655_/Y (sg13g2_nand2_2)
                                    -3.659   slack (VIOLATED)

``top_place_14`` holds the channel to 80% density in global placement with a partial blockage, which is removed before
legalization: with it in place the first legalization had not ended after 6 minutes. Its clock stage (``top_cts_p14``)
ended at -1.593 ns of setup at slow (TNS -8.34 ns) and hold +0.059 ns at fast, on the same header registers. Hold repair
found 3,652 endpoints, first the SRAM data inputs (-0.718 ns at ``A_DIN[24]``), and inserted 4,952 hold buffers, which
legalization spread by 10.8 um on average and up to 291 um (HPWL +13%). With each write-data register beside its pin,
the hold that the SRAMs need, clocked ahead of their registers, now comes from buffers alone. core_clk reaches the
registers at 3.845 to 4.898 ns at slow (spread 1.054 ns, against 0.913 ns in ``top_cts_11``).

Global placement with the write ports in fences (``dbRegion``) diverged before we took the register file instead::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

ECO step. ``flow/tfb_top/eco.tcl`` now puts a buf_8 beside each SRAM input over 0.40 ns of slew at slow, outside the
halo on its pin edge, and keeps those buffers out of the timing repair. We ran the step alone on a copy of the routed
database of ``top_eco_10`` (``5_5_antenna``) with its own extraction at sign-off's RC scaling (``top_eco_step_1``).
Before it, 23 SRAM inputs were over 0.595 ns (worst 0.851 ns, as at sign-off). It buffered 113 inputs, and then none
read over 0.595 ns. The new nets had no extraction, so that figure is an estimate. The router did not run.

Open:

- The clock stage on these placements misses setup (``top_cts_p14``), where ``top_cts_11`` met it. The hold at the SRAM
  data inputs and the room for its buffers next to the macros need a decision: more height for the G1/G2 channel,
  delay cells in place of buffers, or less clock advance on the SRAMs' write side.
- The global-route and routing stages on these placements, and sign-off, were not run.
- The repair margins on the global routes of ``flow/tfb_top/global_route.tcl`` (the stage takes an hour at 8 threads).
- The partition's rebuilt outline and views. Every object is found by query, but the arrays, buffers and register
  rows were placed only on the floorplan of ``top_place_10``.

On the partition's 62% outline
------------------------------

With the rebuilt partition (run record tfb_link_outline), the RTL of the cell-count changes and the hooks above, the
top's die is 2,048.76 um high. Its placement (``top_place_16``) reads -0.227 ns of setup at slow with ideal clocks, on
one endpoint (a descriptor queue's tail page into the free list's release register), within the 5% target. A quick
global route of a copy without repair, with the settings used above, ends without overflow at 7,925,940 um of wire.
The 132 ``wr_*`` routes from the partitions' control pins take 2,815 um in all and 43 um at most, and the worst
``A_DIN`` slew is 0.221 ns, against 0.595 ns. Setup on those routes reads -1.806 ns (TNS -27.67 ns) before any repair.

Merged flow through global routing
----------------------------------

The merged flow (commit 487d1dc: placement by query above, the designed tree of run record top_clock_tree, delay
cells at the SRAM data inputs) placed the top in ``top_place_18`` and built its tree in ``top_cts_19``, which
repeat the trials ``top_place_17`` and ``top_cts_18`` exactly. The clock stage reads core_clk skew 0.448 ns and
insertion 4.181 ns at slow (``top_clock_7``), setup -0.186 ns and hold +0.094 ns. Its global routes
(``top_route_20``, ``flow/tfb_top/global_route.tcl``) stopped after 30 extra iterations::

    Metal2          392782        186264           47.42%             0 /  2 / 454
    Metal3          698338        351511           50.34%             4 /  0 / 1161
    Metal4          774293        232541           30.03%             2 /  2 / 561
    Metal5          980234        381689           38.94%             4 /  0 / 302
    Total          2845647       1152005           40.48%            10 /  4 / 2478
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Every overflowing gcell lies between y = 1,400 and 1,850 um, over G1, the G1/G2 channel and G2, and 2,119 of the
2,316 are gcells over a macro with no capacity on their layer. The nets with the most of them run from the channel
north across G2 to the transport registers in the output band (the read data of G1 and G2 leave their output
registers, which now stand beside ``A_DOUT`` in the channel), from the control band north across G0 and G1 to the G2
write-data registers, and the location-buffered enable trees of the output lanes' clock gates, which span the
channel and G2. The placement picture of ``top_place_18`` (runs/top_place_18.png, ``make top-picture``) shows the
channel filled from end to end. The quick global route of ``top_place_16``, before the tree, the delay cells and the
hold repair, had no overflow; the clock stage adds about 13,000 cells, 1,523 of them delay and hold cells at the
SRAM data inputs in the channel and beside G0. The SRAM's LEF obstructs Metal1 to Metal4 over the whole macro, so
only Metal5, with the macro grid's 2 um straps every 30 um, crosses a macro row, and horizontal routes over G1 and
G2 have that layer alone. The next step is to take the read logic of G1 and G2 out of the channel (their output
registers back towards the output band, where the transport registers are) and to route the gate-enable trees
through the gaps between the macros, judged on the global routes before detailed routing.

Trial ``top_exp_1`` (a checkout and build folder of its own, not in the flow) left the output registers free, so that global
placement puts them and the read logic of G1 and G2 where their loads pull, and kept every other step. Its placement
reads -0.803 ns at slow with ideal clocks, its clock stage -0.429 ns (TNS -11.57 ns) and +0.093 ns of hold at fast,
and a quick global route of the clock stage's database (the settings above, 10 congestion iterations, Metal4 and
Metal5 at 0.05) ends with 47 overflow (3 on Metal3, 44 on Metal5) and -0.451 ns of setup before repair. The same
quick route of ``top_cts_19`` had not ended its second round after 25 minutes and was stopped, and its engineer's
try on the same database stopped with GRT-0116. Three ``A_DOUT`` pins of G1 then read 0.092 pF against their limit
of 0.064 pF, the reason the output registers were placed at the pins. The read logic in the channel is therefore the
main cause of the congestion, and the next placement keeps each output register near its pin without pulling the
read logic into the channel (a buffer on ``A_DOUT`` where the register stands away), judged again on the global
routes.

Read buffers at the SRAM outputs
--------------------------------

``flow/tfb_top/place_pre.tcl`` now puts a buf_4 on each ``A_DOUT`` pin, on the third row beside the pin (the G1 and
G2 buffers in the channel), held during global placement, released after the repair and dont-touch so that no repair
takes it out. The output registers and the read logic behind them are left to global placement, as in ``top_exp_1``,
and the pin drives only the buffer's input. The placement (``top_place_21``, picture runs/top_place_21.png) reads
-0.280 ns of setup at slow with ideal clocks on one endpoint (the free list's release register, as before), within
the 5% target of 0.43 ns. Its clock stage (``top_cts_21``) reads setup -0.133 ns at slow on the output lanes' clock
gates behind ``out_ready`` and hold +0.094 ns at fast. On that stage's estimates the 768 read paths have 0.839 ns of
slack at worst, with the output register up to 811 um from its buffer (a query of the buffers' loads on the stage's
database, run by hand and not part of the flow).

The global routes of the flow's stage (``top_route_21``, ``flow/tfb_top/global_route.tcl``) end without
overflow, where ``top_route_20`` stopped at 2,478::

    Metal2          392782        180465           45.95%             0 /  0 /  0
    Metal3          698338        320569           45.90%             0 /  0 /  0
    Metal4          774293        212090           27.39%             0 /  0 /  0
    Metal5          980234        355764           36.29%             0 /  0 /  0
    Total          2845647       1068888           37.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 9283485 um

The routes after the repair and the antenna diodes end without overflow as well (9,503,611 um). Setup on the global
routes reads -2.059 ns before the repair (weak gates on long wires behind the output FIFO's read select) and
-0.044 ns after it on the first routes' parasitics. Routed again, the stage ends at -1.065 ns (TNS -55.88 ns), on
the output lanes' clock gates behind ``out_ready``: the repair had taken out one of the port's repeaters, and the
``nor2b_2`` after the remaining one reads 1.100 ns at the end of 0.416 pF of route. The other misses are up to
-0.343 ns (a write port's grant, the free list's bitmap, G2's row address). Hold reads -0.009 ns at fast. The
timing ECO rounds on the routed database repair these on extracted parasitics.

Output ports
------------

On the global routes of ``top_route_21`` the worst path (-1.065 ns) ran from ``out_ready`` at the north pins down to
a ``nor2b_2`` in the control band at y = 975 um and back up to the output lanes' clock gates in the output band and
the channel: the gate enable is decoded from ``out_ready`` and the ``out_valid`` register, and global placement had
put ``out_valid`` and ``out_last`` in the control band with the merger, and 23 ``out_data`` registers there and 67
in the channel (own query of the global-route database). ``flow/tfb_top/place_pre.tcl`` now places each north
output's port buffer under its pin and its register in the two rows below (even and odd pins alternating), held
during global placement like the other placed cells, as the Specification's read path has it (the output register
at the north pins).

The placement of that flow (``top_place_22``, a build folder of its own on the same synthesis and floorplan) reads
-0.392 ns at slow with ideal clocks, on the free list's release register as before, within the 5% target. Its clock
stage (``top_cts_22``) meets setup at +0.127 ns at slow and hold at +0.092 ns at fast, where ``top_cts_21`` read
-0.133 ns on the output lanes' clock gates; 73,367 cells.

Its flat clock report (``top_clock_8``, ``make clock-report`` on the clock stage's database and estimates, with the
partition's final netlist and extraction of ``tfb_link_outline_2``) passes at both corners: core_clk skew 0.430 ns
and insertion 4.147 ns at slow across 23,333 flops and 12 macros, 0.266 ns and 1.795 ns at fast; rx_clk skew 0.170 ns
and insertion 1.323 ns from the partition pin at slow.

Its global routes (``top_route_22``, the flow's stage) end without overflow at 8,579,469 um (Metal2 43.0%, Metal3
43.0%, Metal4 24.2%, Metal5 33.4% of capacity), and again without overflow after the repair (8,679,657 um). Setup
reads -1.278 ns before the repair and -0.141 ns (TNS -1.54 ns) at the end of the stage, on the free list's bitmap and
release registers; hold -0.040 ns at fast; 73,696 cells. ``top_route_21`` had ended at -1.065 ns. The database of
this stage went on to detailed routing; the detailed routing of ``top_route_21``'s database was stopped in its first
iterations, since its flow is superseded.
