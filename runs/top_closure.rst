Routing the top level
=====================

These runs took ``tfb_top`` from a clean build through placement, the clock tree, global and detailed routing and a
timing ECO to GDS, on the views of the partition rebuilt from an empty build in the same session (run
``tfb_link_rebuild``, SIGNOFF PASS at +0.055 ns setup and +0.085 ns hold). Every top stage ran on 8 threads.

Changes before the runs
-----------------------

Three faults of the last runs (run records top_floorplan and top_cts) were fixed in the flow before starting:

- The control band grew from 381.8 to 419.6 um. After the clock tree of ``top_cts_3`` global routing had overflowed
  by one to three wires a gcell in the column of the TopMetal1 strap at x = 1,770 um. Every strap drops a via stack
  to each Metal1 rail, which takes horizontal tracks on Metal3 and Metal5 right where about 1,200 write-data nets
  cross the middle of the die. The die is now 3,708.96 x 2,086.56 um.
- The tree builder no longer puts non-default rules on its nets (``-apply_ndr none``). It had given 533 nets double
  spacing, and the router switched them off one by one in its extra iterations (``GRT-0273``). The trunks and the
  partition branches keep their own rule.
- Each port whose far end lies more than 500 um away gets its buffer next to the port and a repeater every 400 um.
  ``scan_in[18]`` had driven 2 mm of wire to ``u_link2`` and missed setup by 0.306 ns. 123 ports were treated.

Global routing
--------------

Global routing of ``top_cts_4`` (``top_route_8``) ended without overflow after 17 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          2625314       1005315           38.29%             0 /  0 /  0

On the parasitics of these routes, setup read -2.407 ns and hold -0.681 ns, against +0.111 and +0.019 ns after the
tree. The setup misses were a few weak gates on long wires, which repair fixed. The hold misses came from the clock
tree. The gated core_clk branches to the output FIFO in the output band arrive up to 1.6 ns after the registers that
feed them::

     3    0.295    0.107    0.169    1.922 ^ clkbuf_4_13__f_core_clk_muxed/X (sg13g2_buf_8)
     2    0.134    0.147    0.741    2.663 ^ delaybuf_33_core_clk/X (sg13g2_buf_8)
     1    0.148    0.135    0.219    2.882 ^ delaybuf_32_core_clk/X (sg13g2_buf_8)
     4    0.147    0.136    0.308    3.190 ^ clkbuf_leaf_13_core_clk_muxed/X (sg13g2_buf_8)
     1    0.119    0.754    0.765    3.955 ^ u_core.u_output_stage.g_fifo_entry[5].u_gate.u_gate_part2/GCLK (sg13g2_slgcp_1)
     ...
                   0.060    0.005    4.766 ^ u_core.u_output_stage.fifo_entry[1423]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                    -0.681   slack (VIOLATED)

With placement parasitics, which give clock wires 2.49 ohm/um, the tree builder saw this branch early and padded it
with two delay buffers. On the global routes the register arrivals spread from 2.978 to 4.584 ns at the slow
corner (1.606 ns) instead of 3.520 to 4.417 ns (0.897 ns).

Repair with the router in incremental mode had not finished its first hold pass over the 1,547 endpoints after 10
minutes, so that run was stopped. In ``top_route_9`` the repair works on the parasitics of the first global routes
and the design is routed again from scratch. It inserted 485 hold buffers and left setup at -0.200 ns. The second
global routing ended without overflow too, but moved enough wires that setup read -1.003 ns and hold -0.233 ns at the
fast corner. Antenna repair on the global routes then found 451 violations. Three rounds of jumpers (319 on 256
nets) and diodes (385) left one.

A scratch run on the global routes of ``top_route_8`` took out every delay buffer of the tree whose registers stay
within 0.35 ns of the mean without it, as the clock stage does on placement parasitics. It removed 43 buffers. The
spread fell from 1.606 to 1.317 ns and the hold misses from 962 to 338 endpoints (worst -0.467 ns). This trim is not
in the flow yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - core_clk spread, slow (ns)
   * - top_place_7
     - placed
     - 0.000
     - 0.000
     - -0.698
     -
     -
   * - top_cts_4
     - clock tree, placement parasitics
     - +0.111
     - 0.000
     - +0.019
     -
     - 0.897
   * - top_route_8
     - first global routes
     - -2.407
     - -77.340
     - -0.681
     - 0
     - 1.606
   * - top_route_9
     - repaired, routed again, antennas
     - -0.878
     - -6.699
     - -0.233
     - 0
     - 1.550
   * - top_route_10
     - detailed routes, global-route parasitics
     - -0.874
     - -3.672
     - -0.895
     - 0
     - 1.223
   * - top_route_10
     - detailed routes, extracted
     - -3.519
     - -254.774
     - -0.697
     - 0
     - 2.343

Detailed routing
----------------

Detailed routing of ``top_route_9`` (``top_route_10``, 8 threads) went from 34,468 violations after the first pass
to 9,709, 8,828, 367 and 17, and then stayed at 13 through the router's stubborn-tile passes. All 13 were shorts on
Metal3 between VDD and a west or east pin::

    violation type: Short
        srcs: net:VDD net:scan_in[0]
        bbox = (1.3600, 922.2200) - (1.5400, 922.4200) on Layer Metal3

The Metal1 rails run on to the die edge, and the grid drops a via stack from each rail to TopMetal1 in the margin
outside the core, at x = 1.36 to 6.16 um on the west side. A pin at the height of a rail must pass through that stack.
The first antenna round (67 nets, 86 diodes) routed these nets again and ended at 0 violations, the second (8 nets,
10 diodes) too, and one antenna violation was left. The timing ECO below removes the stacks beside every west and east
pin anyway, because the rails are fed inside the core.

Extraction then showed what global-route parasitics had hidden. Setup is -3.519 ns at the slow corner over 835
endpoints, mostly in front of the transport registers between the read path and the output stage, where AOI gates
of the read mux drive up to 0.396 pF (limit 0.3 pF) with 4.15 ns slews (limit 2.51 ns)::

     1    0.211    4.079    2.689    9.315 ^ _48710_/Y (sg13g2_a221oi_1)
     1    0.396    4.154    4.957   14.271 v _48711_/Y (sg13g2_a22oi_1)
                                    -3.519   slack (VIOLATED)

No repair of slew and capacitance runs after the second global routing, and these nets came out longer there. The
core_clk registers spread from 3.176 to 5.519 ns at the slow corner, 2.343 ns, which misses both the 0.8 ns skew and
the 5.1 ns insertion of the specification. The gated branches to the output band are the late ones, as on the
global routes.

Timing ECO
----------

The ECO stage (``flow/tfb_top/eco.tcl``) repairs the routed database on parasitics extracted in a session of their
own (``flow/tfb_top/extract.tcl``), because extraction in the repair session drops the router's patches. Two ways of
running it failed:

- With the router in incremental mode, as in the ECOs of other blocks, repair stopped on a net whose global route from
  the database reached only one of its pins (``RSZ-0074``).
- With placement estimates for the changed nets and the router in incremental mode, repair stopped with ``EST-0104``
  (inconsistent parasitics state).

Scratch sessions on the same database tried three set-ups for two passes of repair. Placement estimates for the
changed nets, the SPEF for the others and no incremental router fixed 322 slew, 67 capacitance and 15 fanout
violations with 187 buffers, and took setup from -3.52 to -0.98 ns in two passes. The stage now runs that, then
routes the design globally again for the changed nets and routes them in detail.

The first whole run of the stage (``top_eco_1``) repaired setup from -3.559 to -1.030 ns on its own estimates, with
187 buffers from repair_design and 81 hold buffers, and routed 2,265 nets again. Detailed routing went from 21,875
violations to 2,579 and 2,148, and then stopped in its fourth pass on 36 nets whose wires no longer reached their
pins::

    Error: checkConnectivity break, net _21284_
    ...
    [ERROR DRT-0206] checkConnectivity error.

The stage had taken only the nets of new and resized cells as changed. Buffer removal (13 buffers), cloning and pin
swaps also change nets whose cells stay. The stage now notes every net's pins, with their cells' masters and places,
before repair, and routes again every net whose list differs afterwards.

The second run (``top_eco_2``) routed 2,364 nets again, and detailed routing ended without violations (22,505,
2,310, 1,844, 7, 0). The antenna check then found 54 nets, and diode repair, which routes globally again, failed::

    [INFO GRT-0015] Inserted 106 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: axi_clk_trunk_48241_net
    [ERROR GRT-0183] Net net1108: heap underflow during 3D maze routing.

The stage now takes the non-default rules off the trunk nets before the antenna rounds, since they are routed by
then. In the third run (``top_eco_3``) the first antenna round then went through: 54 nets, 106 diodes, and detailed
routing back to 0 violations. The check after it found 4 nets, which took 5 diodes in the second round. The second
round left one net and routed clean, but the supply check at the end of the stage failed::

    [ERROR PSM-0069] Check connectivity failed on VSS.

Removing the via stacks beside the edge pins left pieces of VSS in the margin without a path to the grid. The stage
has no fix for this yet, so the top has no database after its ECO.

The same sessions showed 780 nets whose names equal an instance's. ``insert_buffer`` gives a buffer and its output
net the same name when both are asked for one name, as the clock and port stages do, and a netlist can't hold a wire
and an instance of one name. The SPEF reader then missed the pins of these nets (``STA-1652``). Both the extraction
and the ECO rename such nets with the suffix ``_net`` (``flow/tfb_top/net_names.tcl``); the clock stage itself still
gives the names.

Sign-off before the ECO
-----------------------

``top_signoff_1`` was a whole ``signoff run signoff/tfb_top.toml -j 6`` on a copy of the final database and GDS of
``top_route_10`` (``-D layout=build/tfb_top_pre``), written by the flow's final stage and GDS writer outside the
build folder while the ECO ran. Its results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, placement, grid, macros, routing, corners, sdc, constrained,
       exceptions, lvs, drc, levels, goals
     - pass (LVS and DRC with the partitions and SRAMs as black boxes, the partition's own run passed; DRC took
       10,327 s). The verdict lists most of these as failed only because the pending rows of the unrouted top were
       still in place when the run started.
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final netlist)
     - no result: Yosys stops on the final netlist, where 780 buffers and their output nets share a name
   * - parasitics
     - 711 nets, the same ones, without parasitics
   * - antenna
     - one net, ratio 359.5 on Metal2 against 200
   * - slack
     - setup -4.704 ns at slow (1,365 endpoints); hold -0.849 ns at slow and -0.292 ns at fast
   * - electrical
     - 1,994 slew, 153 capacitance and 18 fanout violations at slow, the fanout ones on clock buffers
   * - clocks
     - 311 clock pins over 150 ps at typical; scan_clk port registers up to 2.29 ns from the mean in shift mode

The partition's own sign-off run (``tfb_link_rebuild``) passed with the GDS that the top took in.
