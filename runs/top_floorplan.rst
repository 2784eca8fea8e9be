Floorplan of the top level for global routing
=============================================

The top did not route globally on the floorplan of the placement trial (runs ``top_route_1`` to ``top_route_3`` in
"Global routing of the top level"). We counted the nets that cross the macro rows, sized the gaps between the SRAMs
and the control band from those counts, and took the rows out of the gaps. The die grows from 3,500 x 1,950 um to
3,708.96 x 2,048.76 um. Global routing of the placed database then ends without overflow at the flow's own layer
adjustments. On the clock tree database, with the tree's non-default rules taken off, it ends at 169 gcells of
overflow after 15 iterations and at 197 after 50.

.. image:: top_floorplan.png

The picture of run ``top_place_6`` was drawn by ``flow/tfb_top/picture.tcl`` and ``flow/tfb_top/picture.py``
(partitions green, SRAMs blue, cells yellow, blockages hatched, pins red).

Crossing nets
-------------

On the clock tree database of ``top_cts_2``, 941 nets have pins both below G0 and above G1, and 66 more join the
control band to the G1 macros' north pins, so 1,007 nets cross the G0 and G1 rows. Metal5 runs east to west over the
macros, so each of them needs a Metal2 or Metal4 track in one of the five gaps. Assigned to the gap that adds the
least detour, they load the gaps as below. The G2 row is crossed by 517 nets, at most 137 in one gap.

.. list-table::
   :header-rows: 1

   * - Gap
     - Nets
     - Tracks at 72.4 um
     - Tracks now
     - Use now
   * - west end
     - 143
     - 202
     - 253 (90.24 um)
     - 57%
   * - lanes 0 and 1
     - 265
     - 202
     - 365 (130.08 um)
     - 73%
   * - lanes 1 and 2
     - 240
     - 202
     - 365
     - 66%
   * - lanes 2 and 3
     - 265
     - 202
     - 365
     - 73%
   * - east end
     - 94
     - 202
     - 253 (90.56 um)
     - 37%

Tracks are counted at the 0.48 um pitch on Metal2 and Metal4 and kept after the adjustments of
``flow/tfb_top/setup.tcl`` (0.50 and 0.15), so a gap of width w holds 1.35 w / 0.48 of them. The old gaps held fewer
still, because their rows brought Metal1 rails and via stacks up to TopMetal1. All five gaps together now hold 1,601
tracks for 1,007 nets (63%). On the clock tree database of ``top_cts_3`` 1,035 nets cross the two rows, at most 269
through one gap (74%), and 809 cross G2, at most 204 through one gap.

The control band is crossed at the middle of the die by 1,126 nets that stay inside it, and by 1,195 that touch it.
It carries them on Metal3 and Metal5, which keep 0.70 and 0.85 of their 0.42 um tracks, 3.69 tracks a micron. At
283.5 um it held 1,046 of them, and at 381.8 um it holds 1,409, so the nets take 85% before any local wiring. The
Metal5 tracks over the G0 macros add up to 387 more, less the power straps.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - top_place_5
     - top_place_6
   * - die (um)
     - 3,500 x 1,950
     - 3,708.96 x 2,048.76
   * - partitions, channels
     - 840.96 x 790.02 um at y = 34.02 um, channels of 29.76 um
     - the same, from x = 127.92 um
   * - control band
     - 283.5 um
     - 381.8 um
   * - G0 and G1
     - R0 and MX, 9.0 um apart
     - the same
   * - channel between G1 and G2
     - 99.7 um
     - 99.7 um
   * - output band
     - 140.8 um
     - 141.3 um
   * - gaps in a macro row
     - 72.3 um, 72.5 um at the die edges, soft blockages
     - 130.08 um, 90.24 and 90.56 um at the die edges, hard blockages over each row and its halos
   * - rows
     - 532, with pieces in every gap
     - 532 cut into 2,012 pieces, none in a gap
   * - macro columns off their partitions
     - within 21 um
     - -66.2, -22.5, +21.7 and +65.4 um

Lane k still lies above partition k, and the output pins of lane k above column k. What moves is the outer columns,
which now overhang their partitions by 37 um on the outside, and the pins at the east and west edges, which follow
the middle of the taller control band.

The orientations stay. G0's pins face its registers in the control band and G1's face its registers in the channel,
so turning either row would add its own 200 or so pin nets to the crossing. A different order of the macros in a row
would not help either, because the crossing nets start and end evenly across the die.

Runs
----

``top_place_6`` and ``top_cts_3`` were ``make top-floorplan top-place`` and ``make top-cts``, with the partition's
views written again from its routed database. ``top_floorplan_1`` placed the same netlist on the old floorplan in a
scratch folder with the same stage scripts. The global routes ran ``global_route -allow_congestion -verbose`` in a
scratch script, with the layers and adjustments of ``flow/tfb_top/setup.tcl``.

Global routing of ``top_place_6`` (``top_route_4``) ended after 23 extra iterations and 6 min 43 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          378582        165060           43.60%             0 /  0 /  0
    Metal3          670822        316738           47.22%             0 /  0 /  0
    Metal4          646865        173528           26.83%             0 /  0 /  0
    Metal5          822924        283461           34.45%             0 /  0 /  0
    Total          2519193        938787           37.27%             0 /  0 /  0

On the clock tree database with its non-default rules (``top_route_5``) the router still had overflow after its 50
extra iterations, dropped the rule of one net and started them again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core.g_link\[1\].u_descriptor_queue.g_page_entry\[10\].entry_clk
    [INFO GRT-0102] Start extra iteration 1/50

We stopped it there after 25 minutes. With the 533 non-default rules of the tree taken off and 15 extra iterations
(``top_route_6``) it ended in 6 min 5 s at 169 gcells of overflow::

    Metal3          670822        348136           51.90%             2 /  0 / 37
    Metal4          646865        203656           31.48%             0 /  2 / 38
    Metal5          822924        325973           39.61%             3 /  0 / 94
    Total          2519193       1061563           42.14%             5 /  2 / 169

Of its congestion report, 67 gcells of horizontal overflow lie in the control band, 28 over the G0 and G1 rows
(Metal5), 14 in the channel between G1 and G2, and only 10 are vertical. The gaps hold their wires. With 50
iterations (``top_route_7``, 22 min 49 s) the router ended at 197::

    Metal2          378582        181747           48.01%             0 /  1 /  5
    Metal3          670822        346830           51.70%             2 /  0 / 21
    Metal4          646865        209043           32.32%             0 /  1 / 28
    Metal5          822924        338584           41.14%             2 /  0 / 143
    Total          2519193       1076204           42.72%             4 /  2 / 197

Its congestion report puts 62 of 80 marked gcells in the control band, horizontally, and all but six of them lie in
one column of gcells from x = 1,764 to 1,771 um, over the whole height of the band. Their nets are mostly
``link_wr_data``, the partitions' write data on their way across the middle of the die, with one to three wires too
many in each gcell. A TopMetal1 strap of the core grid stands at x = 1,770 um, but we have not checked whether its
via stacks take the missing tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Global route overflow
   * - top_route_2
     - top_cts_2, old floorplan, no non-default rules, lower adjustments
     -
     -
     -
     - 22,932
   * - top_route_3
     - top_cts_2, old floorplan, adjustments of 0.10 and 0.05
     -
     -
     -
     - 6,194
   * - top_floorplan_1
     - old floorplan, placed
     - -0.268
     - -0.279
     - -0.707
     - still in extra iterations (21 of 50) after 21 min, stopped
   * - top_place_6, top_route_4
     - new floorplan, placed
     - -0.107
     - -0.468
     - -0.700
     - 0
   * - top_cts_3, top_route_5
     - new floorplan, clock tree
     - -0.306
     - -0.515
     - +0.000
     - not ended, stopped after 25 min
   * - top_cts_3, top_route_6
     - the same, no non-default rules, 15 iterations
     -
     -
     -
     - 169
   * - top_cts_3, top_route_7
     - the same, 50 iterations
     -
     -
     -
     - 197

Timing
------

Placed timing stays near that of ``top_place_5`` (-0.068 ns). The worst path of ``top_place_6`` runs from
``u_core.free_page[1]`` into the read issue's ``entry_group``, 30 cells deep, with no net above 0.055 pF, so the
longer wires of the wider die do not show there::

    4    0.027    0.521    0.515    7.866 v _61430_/Y (sg13g2_nand4_1)
                                   -0.107   slack (VIOLATED)

After the tree, the worst endpoints are the partitions' functional scan inputs. The input buffer of ``scan_in[18]``
sits beside ``u_link2``, so the port drives about 2 mm of wire from the west edge, 0.469 pF in 1.41 ns. The
partitions now start 104.5 um further east than on the old die::

    1    0.469    0.475    1.414   10.496 ^ scan_in[18] (in)
                                   -0.306   slack (VIOLATED)

The core_clk registers arrive from 4.289 to 5.071 ns at the slow corner, a spread of 0.782 ns, so the latest
insertion is 29 ps under the 5.1 ns limit.

Next steps
----------

- Build the tree with ``-apply_ndr none`` and keep the non-default rule on the trunks alone, since the router drops
  the rules under congestion anyway.
- The overflow that is left lies in one column of the control band. Look at what takes the tracks there before
  the band is made taller again, or give Metal3 a smaller adjustment than 0.30.
- Buffer the scan inputs near the west edge, or give them budgets that allow for the die's width.

Not checked
-----------

- Global routing of the clock tree database did not reach zero overflow, and with the tree's own non-default rules it
  did not end at all.
- The global route of ``top_floorplan_1`` was stopped, so its overflow on this netlist is not known.
- Detailed routing, the repair on global routes, extraction and every sign-off check of the routed top.
- The new die, gaps and control band differ from the specification's floorplan, which needs its review.
