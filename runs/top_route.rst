Global routing of the top level
===============================

The routing stage (``flow/lib/route.tcl``) took the clock tree database of ``top_cts_2``. Global routing did not
converge, so the top has no routed database, no GDS and no sign-off run yet.

Runs
----

``top_route_1`` was ``make top-route`` with ``make -o build/tfb_top/4_cts.odb``, because a change to the RTL that
came in meanwhile would otherwise have restarted the flow from synthesis. It ran with the adjustments of
``flow/tfb_top/setup.tcl`` (0.50 on Metal2, 0.30 on Metal3, 0.15 on Metal4 and Metal5) and the clock nets above the
leaves held to Metal4 and Metal5. We stopped it after 27 minutes in the router's extra iterations::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    ...
    [INFO GRT-0102] Start extra iteration 22/50

Scratch runs of ``global_route -allow_congestion`` on the same database then looked for the cause (the last is
``top_route_2`` in the table of runs). With lower
adjustments (0.30, 0.20, 0.10 and 0.10) and clocks free to use Metal2 to Metal5, the router kept switching off the
tree's non-default rules (``GRT-0273``) and starting its iterations again. With every non-default rule taken off (630
nets) it ended after 10 iterations at 22,932 gcells of overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          394759        231990           58.77%             1 /  4 / 4401
    Metal3          585726        397959           67.94%             6 /  1 / 4024
    Metal4          519099        178125           34.31%             1 /  4 / 11676
    Metal5          664909        303697           45.67%             6 /  0 / 2831
    Total          2164493       1111771           51.36%            14 /  9 / 22932

A last run with nearly no adjustments (0.10 on Metal2 and Metal3, 0.05 above, ``top_route_3``) still ended at 6,194
gcells of overflow, 4,418 of them vertical in the G0 and G1 rows and nearly all over the SRAMs::

    Metal2          510654        259154           50.75%             0 /  3 / 1092
    Metal4          555545        139279           25.07%             1 /  3 / 3508
    Total          2451046       1110809           45.32%            11 /  7 / 6194

Diagnosis
---------

The overflow of the congestion report of ``top_route_2``, grouped by region of the floorplan:

.. list-table::
   :header-rows: 1

   * - Region
     - Vertical overflow
     - Horizontal overflow
   * - G0 and G1 rows
     - 10,977
     - 634
   * - control band
     - 244
     - 4,123
   * - channels between partitions
     - 179
     - 1,551
   * - rows below the partitions
     - 20
     - 556

Almost all of the vertical overflow in the G0 and G1 rows lies on gcells of no capacity, that is, over the SRAMs,
where only Metal5 runs and only east to west. The gaps between the macros are full, and the router takes the rest
of the northbound wires straight across the macros. In the clock tree database 942 nets have pins both below G0 and
above G1. The nets to the G1 macros' own pins, which face north, cross the same gaps and are not in that count. The
five gaps of a row hold about 750 vertical tracks on each of Metal2 and Metal4 before the adjustments, fewer where
the core grid's Metal1 rails climb to TopMetal1 through the rows left in the gaps. The horizontal overflow of the
control band lies where the partitions' write data cross the middle of the die.

Next steps
----------

- The gaps need more room than the adjustments can give. Count the nets that must cross each macro row from the
  netlist, and widen the gaps (and the die) until they fit at the adjustments that detailed routing needs. This
  changes the floorplan of the specification and needs its review.
- Take the standard-cell rows out of the gaps between the macros, so that no rail and no via stack to TopMetal1
  stands in them.
- Rerun the tree with ``-apply_ndr none`` in the tree builder, since the router drops the non-default rules under
  congestion anyway, and decide again whether the trunks can keep Metal4 and Metal5 alone.

Not checked
-----------

Detailed routing, antennas, fill, extraction, GDS, DRC, LVS, IR drop and every sign-off check that needs the routed
database. The early sign-off run (``signoff run signoff/tfb_top.toml --early`` on the ``top_cts_2`` database) passed
lock, sdc, constrained and exceptions (SIGNOFF PARTIAL).
