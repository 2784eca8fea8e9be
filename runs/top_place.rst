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
