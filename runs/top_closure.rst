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

The fourth ECO and the second sign-off run
------------------------------------------

The fourth run of the ECO stage (``top_eco_4``) kept the supply via stacks beside the edge pins, and ran through. Its
repair on the extraction of ``top_route_10`` was the same as before (187 buffers from repair_design, setup -1.030 ns
on its own estimates, 81 hold buffers). It routed 2,152 nets again; detailed routing went from 19,451 violations to
2,238, 1,817, 7 and 0, the first antenna round (42 nets) back to 0, and the second round (6 nets) left 3 nets. The
supply check passed. The final stage's extraction gave::

    corner slow: setup -2.961 tns -21.757 hold 0.056
    corner fast: setup 2.046 tns 0.000 hold 0.021

against -3.519 ns and -260.9 ns of TNS before it. A whole ``signoff run -j 12 --record`` on this database
(``top_signoff_2``) was stopped after 23 minutes, once the routing check had found trunk nets open (below); DRC, LVS,
ir and levels had not finished. What it had judged:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, grid, macros, bench, coverage, mutants, corners, sdc, constrained, exceptions
     - pass
   * - equiv, power, gatesim (final netlist)
     - pass; the final netlist reads now that the ECO renames the buffers' nets
   * - structure
     - 7 constant outputs and 28 unread inputs of the AXI slave, all as the register map says; listed under
       ``[[allow]]`` since, and passing on the same netlist (``signoff run --only structure,crossings``, run
       ``top_structure_1``)
   * - crossings
     - the shift-mode entry for the resets matched nothing, since signoff searches shift mode for scan chains only;
       removed since, and passing in ``top_structure_1``
   * - routing
     - 8 trunk nets open, with Metal4 and Metal5 pieces under the minimum area, for example
       ``core_clk_trunk_38235/X on Metal1 ... does not reach core_clk_trunk_48236/A``
   * - parasitics
     - the same 8 nets, whose extracted resistor networks fall apart in two
   * - antenna
     - 3 nets, ratios 243.9, 359.5 and 408.9 against 200
   * - slack
     - setup -4.084 ns at slow (418 endpoints), the read-mux path of before; output setup -0.035 ns. In shift mode
       setup -15.355 ns from ``scan_in[29]`` to ``u_link3/scan_in[5]`` (3,321 endpoints) and hold -1.315 ns from
       ``u_axi_slave.write_data[1]`` to ``cfg_link_enable[1]`` (955 endpoints)
   * - electrical
     - 1,048 slew, 108 capacitance and 18 fanout violations at slow
   * - clocks
     - 305 clock pins over 150 ps at typical (worst 561 ps); scan_clk port skew 2.287 ns in shift mode (limit 1.2)

The open trunks came from the stage itself. It took the trunks' non-default rules off between detailed routing and
the antenna rounds, to avoid ``GRT-0183``, and the later rounds of detailed routing then cut the wide wires that
no longer fitted their rule without the router reporting a violation.

What the reports of ``top_route_10`` and ``top_eco_4`` showed
-------------------------------------------------------------

These were read from the databases and the flow's extraction in OpenROAD sessions of their own, and from the
sign-off reports of ``top_signoff_2``:

- The 63 latest core_clk registers (5.6 to 5.9 ns at the slow corner, the rest 3.4 to 4.6 ns) hang below one clock
  gate clone, ``g_fifo_entry[5]`` part 2, which legalization after the tree had left 230 um from the root of its
  tree: its sg13g2_slgcp_1 drove 0.25 pF with 0.65 ns of slew at the fast corner.
- Legalization after the tree moved cells by up to 213 um (the ``4_cts`` log), because the output band is full:
  leaf buffers of the output FIFO's gated trees sit up to 270 um from their registers, and 278 of the 305 clock
  pins over 150 ps are output FIFO registers.
- The 22 delay buffers that balance axi_clk against core_clk stand in front of the axi_clk mux's functional input,
  so scan_clk passes them by: in shift mode the axi_clk port registers run 2.3 ns ahead of the core_clk ones. This
  is the scan_clk port skew, and the hold miss from the AXI slave into the control registers.
- Setup repair on the global routes strung up to 40 buf_1 in a row behind a partition output
  (``u_link1/wr_words[0]`` to ``u_core.g_group[2].access_link[1]``, -2.259 ns).
- The read-mux AOI gates in front of the transport registers drive routed nets of 0.4 pF (4.2 ns of slew) where
  their pins lie 525 um apart. repair_design sizes buffering by the Steiner tree and left them.
- The scan_mode and scan_en trees are held constant by case analysis in the flow, so no repair sees their slew: the
  diodes on scan_mode at the partitions see 7.2 ns, and the clock gates' scan enables 4.6 ns. The partitions' write
  data outputs drive their nets with up to 4.9 ns of slew at the far pins.
- 18 root buffers of gated trees drive 32 registers each (the fanout limit is 8).
- Shift-mode timing at the top reads the partitions' views, which are written in the functional mode (scan_mode held
  at 0). Their scan pins are timed against core_clk and rx_clk, and a shift path from a top port into a partition
  is judged as a crossing from scan_clk into core_clk (the -15.355 ns above). Views that serve both modes are
  still to be written.
- The port repeater step of the clock stage also took the core_clk and axi_clk ports for data ports: it moved each
  trunk's first buffer next to its port and put one repeater into each trunk.

The fifth ECO
-------------

The stage now does, in this order, on the database of ``top_route_10`` and its extraction (``top_eco_5``, 8
threads):

- takes the non-default rules off the 26 trunk nets and routes them again with the changed nets, at the default
  width, so that no rule changes between detailed routing and the antenna rounds;
- moves the 22 delay buffers in front of the axi_clk mux's functional input behind the mux (the core_clk mux had
  none);
- moves the clock gate clone ``g_fifo_entry[5]`` part 2 from (2332.8, 1719.9) to its root at (2356.8, 1950.5) um;
- removes 21 buffers in chains of six or more;
- reads the extraction, and puts a buf_8 beside each of 621 drive-1 cells whose output slew on the routes exceeds
  1.5 ns;
- then repair_design (150 buffers on 246 nets), setup repair (to -0.060 ns on its own estimates), hold repair (87
  buffers) and setup repair again (+0.056 ns).

It placed 1,555 new, moved or resized cells and routed 3,080 nets again. Detailed routing went from 30,288
violations to 2,557, 2,037, 6 and 0; the first antenna round (117 nets) back to 0, the second (12 nets) to 0, and 5
nets were left. The final stage's extraction gave::

    corner slow: setup -0.530 tns -5.088 hold 0.053
    corner fast: setup 2.111 tns 0.000 hold -0.021
    clock core_clk slow: 9848 registers, arrival 3.600 to 4.594 ns, mean 4.028, spread 0.994

The same figures after ``top_eco_4`` were -2.961 ns, -21.757 ns, +0.021 ns and 3.298 to 5.624 ns. A scratch run of
the same edits on the database of ``top_eco_4`` (whose trunks were open) had reached setup +0.057 ns on the stage's
own estimates before routing; it was stopped for this run.

The third sign-off run
----------------------

``signoff run signoff/tfb_top.toml -j 14 --record`` on the final database and GDS of ``top_eco_5``
(``top_signoff_3``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, grid, macros, bench, coverage, mutants, corners, sdc, constrained, exceptions,
       structure, crossings, equiv, gatesim, power, ir, rtl, routing, lvs
     - pass (rtl, ir and parasitics listed as failed only for their pending rows, which are gone since)
   * - parasitics
     - pass: every net has its parasitics
   * - antenna
     - 5 nets: ratios 223.8 (Metal2), 311.6 (Metal2), 428.7 (Metal3, at an SRAM data input) and two more
   * - slack
     - func: setup -1.080 ns at slow (271 endpoints, read mux into ``transport_data[227]``), output setup -0.039 ns
       (``scan_out[24]``), hold -0.014 ns at fast on one SRAM data input; slow and typical hold met. Shift: setup
       -14.76 ns and output setup -13.72 ns (scan pins of the partitions, timed by their functional views), hold
       -0.517 ns at slow on partition outputs into SRAM data registers
   * - electrical
     - 754 slew, 17 capacitance and 18 fanout violations at slow; worst slew 6.99 ns on scan_mode
   * - clocks
     - 322 clock pins over 150 ps at typical (worst 548 ps); scan_clk port skew in shift mode passes now
   * - drc
     - not finished when this record was written: three of its deck runs (one thread each) had ended with 0 errors
       after 22, 38 and 41 minutes, three were still running

The shift-mode SDC then cut hold from registers to the D pins of scan flops, which take nothing in shift (proof in
``sdc/tfb_top_shift.sdc``). A first version cut hold from ports too, and the constrained check failed on 45 ports
timed for setup with hold cut; the cut now starts at registers only. ``signoff run --only
slack,exceptions,sdc,constrained`` with it (``top_timing_2``): exceptions, sdc and constrained pass, and in shift
mode the internal hold misses at slow and typical are gone; the partition scan pins' setup and output misses stay,
with hold -0.014 ns at fast on the same SRAM data input as in the functional mode. On the synthesised netlist of
CI's early run the cut named no pin and failed the sdc check, so it now applies only where scan flops exist; the
same run with that version (``top_timing_3``) gave the same results as ``top_timing_2``.

Own checks on the routed top
----------------------------

On the netlists and extractions of ``tfb_link_rebuild`` and ``top_signoff_3`` (``make sta-checks``, run
``top_sta_1``):

- Gray-bus report: pass at slow and fast, as before.
- Flat timing, functional mode: setup -1.181 ns (TNS -140.3 ns) and hold +0.034 ns at slow; setup +2.431 ns and
  hold -0.037 ns at fast.
- Flat timing, shift mode, with the SDC of ``top_signoff_3``: setup +23.44 ns at slow, hold -0.595 ns at slow and
  -0.247 ns at fast, on register-to-D paths that the revised shift SDC cuts. With the revised SDC: hold -0.415 ns
  (TNS -2.732 ns) at slow and -0.202 ns at fast, from ``scan_in`` ports into chain heads such as
  ``out_data[47]/SCD``, whose clock arrives at 4.993 ns against the mean of 4.052 ns that the port delays count
  from. The flow repairs hold in the functional mode only, so these remain.
- Clock report at slow: core_clk 3.516 to 4.809 ns over the top's flops, its 12 SRAMs and the partitions' flops,
  skew 1.294 ns and insertion 5.106 ns (limits 0.8 and 5.1); SRAMs 0.481 ns ahead of the flops' mean; rx_clk skew
  0.255 ns and insertion up to 1.470 ns from the partition pin. At fast: skew 0.656 ns, insertion 2.243 ns, pass.
- Link inputs against rx_clk at the pin: pass at slow and fast.
- EM: the first run left 3,043 rows of the top's current files unmatched (Metal2 in the via stacks at the die's
  edge, and TopVia1 rows whose TopMetal1 node lay 4.7 um from the cuts), so it failed. With via metal taken as wire
  and a via reach of 5 um (``top_em_2``): tfb_top 0.936 of the DC limit (Metal1 into a cell pin), tfb_link 0.143,
  no row unmatched; both planted faults still fail.

The scan flush of the final netlists (``make scan-flush-tfb_top SCAN_STAGE=6_final``, run ``top_scan_flush_1``)
moved patterns through the top's 48 chains with the partitions' chains inside them: 785 shifts, 0 failed.

Trial: partition views for both modes
-------------------------------------

A trial outside the flow (``top_views_1``) wrote the partition's three timing views as ``make top-link-views`` does,
but with the case analysis on ``scan_mode`` and ``scan_en`` taken off after reading the partition's SDC, so that
the clock muxes pass both clocks and every scan pin gets arcs against scan_clk as well as core_clk or rx_clk. Copies
of the top's mode SDCs then stopped, with ``set_sense -type clock -stop_propagation``, scan_clk at the partitions'
scan_clk pins in the functional mode, and core_clk and rx_clk at their core_clk and rx_clk pins in shift. ``signoff
run --only slack`` on the layout of ``top_eco_5`` with these views and SDCs (scratch configuration in the build
folder, not committed):

- Functional mode: unchanged, setup -1.080 ns at slow, hold -0.014 ns at fast, output setup -0.039 ns.
- Shift mode: the 3,321 endpoints at -14.76 ns are gone. Left are the four link resets into the partitions (setup
  -6.33 ns at slow, their 8.68 ns bound now measured against the partitions' scan_clk arcs) and output hold
  -0.252 ns at slow on seven scan outputs of the partitions.

This is the way to views that serve both modes. It changes the views that the top's synthesis and floorplan read,
so the top is to be rebuilt with it.

Rebuild with views for both modes
---------------------------------

The top was built again from synthesis (8 threads, flow of the commits that follow ``f6035a9``), with these changes:

- Partition views for both modes: ``flow/tfb_top/link_views.tcl`` takes the case analysis off ``scan_mode`` and
  ``scan_en`` after reading the partition's SDC, one corner a session as before. The functional SDC stops scan_clk at
  the partitions' scan_clk pins, the shift SDC stops core_clk and rx_clk at their core_clk and rx_clk pins
  (``set_sense -type clock -stop_propagation``), and in shift the link resets are timed as inputs against scan_clk
  like the other ports, in place of the functional mode's 8.68 ns bound.
- Placement density 0.50 in place of 0.60 (the output band and the G1/G2 channel had reached 0.72 and 0.77 of their
  rows after the tree of ``top_cts_4``).
- Clock stage: the port repeater step leaves clock ports alone; clock nets over the fanout limit are split into
  groups of at most 8 behind buffers of their own; clock gates are cloned per quarter of the width and per band
  between SRAM rows, in place of thirds of the die's height; and ``repair_design`` runs at its end with ``scan_mode``
  and ``scan_en`` free and margins of 60% on slew and 20% on capacitance.
- ECO stage: the same ``repair_design`` settings, and three antenna rounds in place of two.

.. list-table::
   :header-rows: 1

   * - Run
     - What happened
   * - top_place_8
     - placed at density 0.50: setup -0.533 ns (TNS -4.640 ns), hold -0.692 ns, ideal clocks; worst path from the
       descriptor queue's page tail into the free list (20 stages behind buf_1 fanout trees); 59,839 cells
       without the macros. At 0.60 (``top_place_7``) placement had met setup.
   * - top_cts_5
     - stopped in the clock stage with EST-0104: the tree trim destroys cells, and the fanout split inserted buffers
       without estimating the parasitics again.
   * - top_cts_6
     - setup +0.106 ns, hold +0.084 ns; core_clk registers 3.719 to 4.384 ns at slow (spread 0.665 ns, 0.897 ns in
       ``top_cts_4``); 32 split buffers, 54 gate clones; legalization moved cells up to 211 um.
   * - top_route_11
     - global routes of ``top_cts_6``: setup -11.610 ns at slow, an a221oi_1 in the read mux driving 0.53 pF with
       10.3 ns of slew. Repair with the margins on these parasitics had added 1,275 buffers after 24 minutes and was
       stopped; the margins moved to the clock stage.
   * - top_cts_7
     - margins in the clock stage: 2,033 slew, 110 fanout and 10 capacitance violations, 2,522 buffers and 382
       resized cells in one pass; setup +0.085 ns, hold +0.088 ns, spread 0.665 ns. 311 of 2,168 clock buffers that
       drive registers stood more than 100 um from their registers, up to 559 um: an output FIFO gate clone took
       registers in the G1/G2 channel and in the output band, and its leaf buffers were legalized beside the G2 row.
       Its global routing was stopped for the next change.
   * - top_cts_8
     - gate clones per band: 91 clones, 140 of 2,031 register-driving clock buffers more than 100 um from their
       registers (worst 406 um, on the ungated tree). Setup +0.091 ns, hold +0.070 ns at fast; core_clk registers
       3.870 to 4.631 ns at slow (spread 0.761 ns, mean 4.197 ns), partitions 4.24 to 4.29 ns with their
       insertion; legalization still moves some cell up to 211 um.
   * - top_route_12
     - global routes of ``top_cts_8``: setup -2.595 ns (TNS -91.3 ns) and hold -0.341 ns at slow on the first
       routes; after repair and routing again -2.084 ns (TNS -13.3 ns), hold -0.336 ns at fast. The worst paths
       are the read mux again: ``tag_group[3]`` of the read path fans out over the four columns through buf_1 and
       buf_2 trees (5.6 ns), and the last nand2_1 and a21oi_1 drive 0.21 and 0.17 pF into the transport register,
       which is clocked 0.64 ns before the tag register. ``top_route_9`` (density 0.60) had reached -0.878 ns at
       the same point. Stopped, since the next run changes placement.
   * - top_cts_9
     - as ``top_cts_8``, with scan_clk to the partitions balanced: the partitions' registers took scan_clk at 2.98
       to 3.08 ns and the top's registers at 4.81 ns; after one round of delay buffers 4.81 to 4.99 ns against
       4.75 ns. Setup +0.091 ns, hold +0.071 ns.
   * - top_place_9
     - density back to 0.60: setup 0.000 ns and hold -0.698 ns, the figures of ``top_place_7``; the partition views
       for both modes leave placement unchanged.
   * - top_cts_10
     - the tree of ``top_cts_9`` on the placement of ``top_place_9``: setup +0.133 ns, hold +0.086 ns; core_clk
       registers 3.581 to 4.307 ns at slow (spread 0.726 ns, 0.897 ns in ``top_cts_4``), partitions 3.88 to
       3.93 ns with their insertion; 89 gate clones, 32 split buffers; 1,911 slew, 109 fanout and 9 capacitance
       violations under the margins fixed with 2,289 buffers; 100 of 1,989 register-driving clock buffers more than
       100 um from their registers (311 in ``top_cts_7``). scan_clk: partitions 2.98 to 3.08 ns before the
       balance, 4.49 to 4.72 ns after it, against 4.39 ns at the top's registers. 73,648 cells
       without the macros.
   * - top_route_13
     - global routes of ``top_cts_10``: stopped with GRT-0116 after 30 extra iterations, a disabled rule on
       ``link2_clock`` and 30 more: 199 overflow in 71 gcells, 136 of it on Metal4, all but four gcells in the strip
       right above the partitions' north edge at x = 1,500 to 2,300 um, among the partitions' write-data nets and
       the buffers beside their pins, where the partition branches of the clock come down to their pins at double
       width and spacing. ``top_route_8`` had ended without overflow on a tree with 2,289 fewer repair buffers.
   * - top_route_14
     - a first try gave the strip full capacity with ``set_global_routing_region_adjustment ... -adjustment 0.0`` on
       Metal2 to Metal5. The router warned about 1,900 times ``GRT-0114 Underflow in reduce: cap, reducedCap: 0,
       65521`` for the gcells that the region shared with the partitions, whose capacity is 0; the run was stopped.
       In scratch runs (first routes only) a region that starts 8 um above the partitions gave no underflow, but
       Metal4's resource fell from 671,172 to 660,858 instead of rising, so the region adjustment was dropped.
       Global routing now takes the trunk rules off before its first routes, as the ECO did anyway.
   * - top_route_15
     - global routes of ``top_cts_10`` without the trunk rules: 26 nets lost their rule; after 30 extra iterations
       188 overflow in 74 gcells (114 on Metal4, vertical), again in the strip above partitions 1 and 2, and
       GRT-0116. The rules were not the cause; the router suggested a layer adjustment of 4% (GRT-0704). Metal4
       and Metal5 now keep 5% for the top's global routes (``top_route_16``).
   * - top_route_16
     - global routes of ``top_cts_10`` with Metal4 and Metal5 at 5%: no overflow after 24 extra iterations, 8.60 m
       of wire (9.40 m in ``top_route_13``). On these routes setup -2.297 ns (TNS -16.383 ns) and hold -0.230 ns at
       slow, -0.143 ns at fast (``top_route_8``: -2.407 ns, -77.340 ns, -0.681 ns); the worst three endpoints are
       transport registers behind the read mux (-2.297, -1.678, -1.426 ns), then the read-issue queue at -0.587 ns.
       core_clk registers 3.056 to 3.984 ns at slow (spread 0.928 ns, 1.606 ns in ``top_route_8``). Repair on
       these routes (14 slew buffers, 4 setup buffers, 286 hold buffers) and global routing again, without
       overflow: setup -0.248 ns (TNS -0.453 ns, four endpoints, the worst a transport register), hold -0.028 ns at
       slow and -0.195 ns at fast; ``top_route_9`` had reached -0.878 ns, -6.699 ns and -0.233 ns at this point.
       core_clk registers 3.086 to 4.198 ns at slow on the new routes (spread 1.112 ns). Antenna repair on the
       global routes (393 violations, then jumpers and diodes in three rounds, 5 left) closed the stage at setup
       -0.244 ns (TNS -0.549 ns), hold -0.062 ns at slow and -0.185 ns at fast. Detailed routing of this database
       had started when this record was written.

The whole sign-off run on the post-ECO layout
---------------------------------------------

``signoff run signoff/tfb_top.toml -j 6 --record`` on the final database and GDS of ``top_eco_5``, with the
partition views and the sign-off configuration of commit ``f6035a9`` (``top_signoff_4``, excerpt in
``runs/top_signoff_4.txt``): 26 checks pass. DRC passes, 3 of 3 items, after 13,123 s (its deck runs on one thread
each); signoff notes that density was not checked and that the partition and the SRAMs are black boxes inside it.
LVS, routing, grid, parasitics, IR, power, rtl, equiv, gatesim, structure, crossings, the function checks and the
timing-setup checks pass. Antenna, slack, clocks and electrical are open with the figures of ``top_signoff_3``
(same layout). The run wrote the top's 16 main figures to ``runs/signoff.csv``; the record check failed only on
the pending row ``tfb_top:record``, under which nothing failed once the figures were written.

The committed sign-off configuration on the post-ECO layout
-----------------------------------------------------------

``signoff run --only slack,sdc,constrained,exceptions,clocks -j 4`` on the database of ``top_eco_5`` with the
partition views for both modes and the mode SDCs of this flow (``top_timing_4``): sdc (28 of 28), constrained (19 of
19) and exceptions (3 of 3) pass with the ``set_sense`` stops. Slack passes 24 of 30 items, against 17 of 30 in
``top_signoff_4``: every shift-mode setup item passes, the link resets included; left are the functional figures of
``top_signoff_4`` (setup -1.080 ns, output setup -0.039 ns, hold -0.014 ns at fast) and, in shift, output hold
-0.252 ns at slow and -0.048 ns at typical on seven and two partition scan outputs (``u_link0/scan_out[1]`` to
``scan_out[1]`` the worst), and the same SRAM hold at fast (-0.014 ns). The clock slew items are those of
``top_signoff_4``. This layout predates the clock stage's scan_clk balance, which delays the partitions' scan_clk to
the top's registers.

Sign-off's RC corners and the flow's extraction
-----------------------------------------------

After ``top_eco_5`` the flow's own extraction read setup -0.530 ns at the slow corner and sign-off read -1.080 ns on
the same layout, on the same path (``tag_group[7]`` to ``transport_data[227]``). Sign-off's SPEFs of
``top_signoff_4`` differ from the flow's ``6_final.spef`` only in the ``*C_UNIT`` line: 1.12 PF at the slow corner,
0.88 PF at the fast one and 1 PF at typical, its maximum- and minimum-RC corners of the flow's extraction rules
(the timing chapter of signoff's help puts IHP's corners about 11% from nominal). A session with the database of
``top_eco_5``, the slow libraries, the partition's slow view and the top's functional SDC alone (``top_rc_1``, two
threads) read on that path:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slack
   * - the flow's ``6_final.spef`` (nominal)
     - -0.425 ns
   * - sign-off's ``slow_1p08V_125C.spef``
     - -1.080 ns, sign-off's figure to the picosecond

The remaining 0.105 ns between -0.425 ns and the flow's -0.530 ns comes from the flow's report, which loads the
slow and fast corners in one session. The ECO therefore repaired on capacitance 12% below what sign-off times at
the slow corner, and 12% above it at the fast one, where hold is judged. The ECO stage now writes one SPEF for each
corner from the extraction, with sign-off's unit in its ``*C_UNIT`` line, and reads each with ``read_spef
-corner``; the copy made that way is the same as sign-off's SPEF but for its date line. The partition's timing views
are still written from its nominal extraction (``flow/tfb_top/link_views.tcl``); the flat timing of ``make
sta-checks`` already reads sign-off's SPEF for each corner.

A stricter antenna deck on the post-ECO GDS
-------------------------------------------

The kit's antenna deck passes a gate whose net has a diode anywhere, even where only a higher metal joins the diode
to the gate. A copy of the deck made at run time with that credit taken away (three ``sed`` edits of the kit's
``antenna.drc``, not committed) ran on the GDS of ``top_eco_5`` (``top_antenna_strict_1``, klayout, one thread, 55
minutes). It flagged 22 gate polygons, which are 11 gates on the nets of sign-off's antenna check (ratios 311.5 and
223.8 on Metal2, 420.7 on Metal3, 238.8 and 242.2 on Metal3 with cumulative ratios of 270.0 and 269.4) and at four
more places whose cumulative ratio up to Metal2 or Metal4 is 200.8 to 219.1 against the limit of 200. None of them is at a
partition pin, where the clock stage puts a diode beside every input and every gate that a partition output drives.
This deck is not part of ``make``, and was not run on the rebuilt top.

Detailed routing of the rebuild
-------------------------------

Detailed routing of the global routes of ``top_route_16`` (8 threads, flow of commit ``7dbb1ae``, started again from
the saved ``5_1_groute`` database) went from 27,465 violations after the first pass to 13,690, 12,312, 1,393, 770,
522, 305, 188, 166 and 94, then to 13 by the fourteenth pass, where it stayed until the twenty-seventh, which ended
at 0. The last violations were Metal2 shorts and spacing among the buffers beside the partitions' north edge at x
= 1,550 to 1,557 um, y = 850 to 856 um, the strip that had overflowed on the global routes of ``top_route_13`` and
``top_route_15``. The first antenna check found 54 nets (60 pins); after its diodes the router went from 2,825
violations to 0; the second found 6 nets, and again 0 violations; one net was left over the ratio
(``u_core.g_group[0].u_memory.g_lane[2].captured[63]``). Detailed routing and its two antenna rounds took 1 h 40 min.
The stage's own figures on global-route estimates (setup -0.150 ns at slow) are no guide: on the extraction of the
routed top with sign-off's corner scaling, which the ECO reads first, setup is -2.708 ns at slow (TNS -691.2 ns over
606 endpoints) and hold -0.150 ns at slow and -0.119 ns at fast. The worst endpoints are transport registers
behind the read mux again (``transport_data[28]``, -2.708 ns; ``transport_data[227]``, -2.647 ns), then the
merger's ``head_orbit[63]`` (-2.279 ns). There the top's 9,848 core_clk registers take their clock at 3.948 to
5.069 ns at slow (spread 1.121 ns, mean 4.319 ns). In a session with the slow corner alone on this extraction
(``top_skew_1``), the 256 transport registers take their clock at 4.30 to 4.75 ns and miss setup at their data
inputs by up to 2.65 ns, while every path out of them keeps at least 3.85 ns of slack. A later clock on these
registers would move slack from the paths out of them to the paths in, but the specification bounds core_clk
insertion at 5.1 ns and skew at 0.8 ns, and the latest registers are already at 5.069 ns, so that leaves at most
0.35 to 0.8 ns to move, with the skew limit already missed.

Timing ECO of the rebuild
-------------------------

The ECO stage ran on the routed database of ``top_route_16`` and its extraction, now with each corner's SPEF at
sign-off's capacitance unit (8 threads):

.. list-table::
   :header-rows: 1

   * - Run
     - What happened
   * - top_eco_6
     - Edits and repair as in ``top_eco_5``: 21 delay buffers moved behind the axi_clk mux, 510 weak drivers (drive
       1 and 2 with more than 1.5 ns of slew on the extracted routes) with a buf_8 beside them, then
       ``repair_design`` (1,401 slew and 21 fanout violations; 432 cells resized, 212 buffers on 998 nets), setup
       repair from -2.708 ns over 606 endpoints to +0.157 ns on its own estimates, hold repair over 441 endpoints
       (428 buffers), 1,664 new, moved or resized cells and 3,551 nets to route again. Their global routes ended
       with 171 overflow (Metal2 67, Metal3 31, Metal4 56, Metal5 17; at most 2 in a gcell) after 30 extra
       iterations, in the strip above the partitions at x = 1,400 to 2,300 um, y = 800 to 900 um, and the stage
       stopped with ``GRT-0116`` after 14 minutes.
   * - top_eco_7
     - The same, with the ECO's global routes allowed to end congested: the detailed router went from 23,365
       violations to 2,948, 2,516, 54, 11 and 10, held 1 for several passes and ended at 0 after about an hour. The
       antenna check then found 175 nets; diode repair routed them globally again, and the detailed router refused
       those guides as congested (``DRT-0352``), which stopped the stage with its routing unsaved.
   * - top_eco_8
     - The ECO stage now ends with its routed database, and the antenna rounds run in a stage of their own
       (``5_3_antenna``, ``flow/tfb_top/antenna.tcl``) whose diode repair may also leave congested global routes.
       Started on the same inputs; it had not finished when this record was written.

The read-mux select in the RTL, and a new build
-----------------------------------------------

The transport registers' paths out have slack to spare, but their clock cannot come much later inside the clock
limits (``top_skew_1``), and on every build so far most of the worst path has been the select's buffer tree: 5.4 ns
from ``tag_group[7]`` through the decode and the fanout buffers to the last nand2 in ``top_signoff_4``. The read
path now decodes the select from the stage-2 tag into one register set for each 64-bit lane (design review T1,
commit ``6d95fcf``). A ``keep`` attribute on their process holds the four copies apart: a test synthesis of the
read path without it merged them into one register (470 flops before the change, 471 without the attribute, 483
with it). ``signoff run --only design,bench,mutants,coverage`` on the new RTL (``top_t1_1``) passed: bench 21 of 21,
mutants 28 of 30 and 18 of 20 with the survivors of the test plan's list, lines 99.81% and branches 99.75%.

The third ECO run on the routed top of the old RTL (``top_eco_8``) was stopped, since no sign-off of that layout
can pass the RTL checks of this commit. The partition's timing views now read its extraction at sign-off's
capacitance unit for each corner, and the top is being built again from synthesis with this RTL.

Every stage of the top now estimates parasitics as sign-off extracts them at each corner: capacitance 1.12 times the
platform's values at the slow corner and 0.88 times at the fast one, and 20 ohm for each via of Via1 to Via4, where
the platform's estimates give 2 ohm and sign-off's extraction (like the technology LEF) 20 ohm.

The placement of the new build (``top_place_10``, RTL of ``6d95fcf``, estimates at sign-off's RC corners) misses
setup by 0.717 ns at slow with ideal clocks (TNS -2.702 ns), on five registers of the free list's release page fed
from link 0's descriptor-queue page tail through three buf_1 fanout trees; the read mux is no longer among the worst
paths. 59,992 cells (59,715 in ``top_place_9``). Its clock tree stage had started when this record was written.

The clock stage of the new build (``top_cts_11``) closed that placement miss: setup +0.111 ns at slow and hold
+0.071 ns at fast on placement estimates with propagated clocks, the worst endpoints in the free list and the
output register. core_clk reaches the top's 9,861 registers at 3.456 to 4.370 ns at slow (spread 0.913 ns; 0.726 ns
in ``top_cts_10`` on nominal estimates) and 1.502 to 2.058 ns at fast; 84 gate clones, 34 split buffers; the margin
repair fixed 2,206 slew, 107 fanout and 8 capacitance violations with 2,293 buffers; 74,505 cells. scan_clk reaches
the top's registers at 4.52 ns and the partitions at 4.71 to 4.96 ns after the balance. Its global routing had
started when this record was written.

Shift-mode hold in the ECO
--------------------------

Every stage of the top repairs hold in the functional mode only. In shift mode all flops run on scan_clk, and the
axi_clk registers, whose tree is shorter, clock well ahead of the mean arrival that the shift mode's port delays
count from. A timing session on the clock stage of the new build with the shift mode's SDC (``top_shift_1``,
placement estimates at sign-off's RC corners) read shift setup +22.797 ns and hold -0.594 ns at slow, on
``scan_out[47]`` (the top's axi_clk chain) and ``s_axi_rdata``, ``s_axi_wready`` and ``s_axi_bresp``, and -0.118 ns
at fast. The ECO now starts with a session of its own with the shift mode's SDC (``flow/tfb_top/eco_shift.tcl``)
that repairs hold on the routed database, and the functional session goes on from its database, counting the
cells it added and the nets whose pins it changed among its own changes. On the clock stage of ``top_cts_11`` that
session put 17 hold buffers on 17 endpoints (-0.594 ns to +0.056 ns), all on outputs and input buffers with 1.19 to
7.54 ns of functional setup slack, and the functional worst setup and hold stayed at +0.111 and +0.020 ns on the same
estimates (``top_shift_1``). On the routed database of the old RTL (``top_route_16``, its extraction at sign-off's
scaling) it found 209 endpoints, worst -1.536 ns at ``scan_out[47]``, and ended at +0.050 ns with 76 hold buffers
and 5 resized cells (``top_shift_2``, the ECO's first steps only).

Clock pins at the end of long clock routes
------------------------------------------

Sign-off's clock check holds every clock pin to 150 ps of slew at the typical corner. A timing session at the
typical corner on the global routes of the new build (``top_clock_slew_1``, placement estimates at nominal RC)
found 15 register and clock-gate clock pins over 150 ps, worst 396 ps on a register about 700 um from the level-6
buffer of the core_clk tree that drives it (``clkbuf_6_4__f_core_clk_muxed_regs`` at y = 1,648 um, its loads at
y = 937 to 1,104 um): legalization after the tree had moved upper-level buffers out of the SRAM rows. At the slow
corner, with sign-off's capacitance scaling, the same pins read 1.16 to 1.66 times their typical slew (median
1.40 over the 10,234 clock pins). The ECO now gives each register, clock gate and SRAM clock pin over 0.17 ns at
slow a buf_4 of its own beside it. On the routed database of the old RTL and its extraction (``top_clock_slew_2``,
the ECO's first steps only) that was 42 pins, mostly clock gates of the SRAM lanes and the output FIFO, with
0.039 to 0.067 ns of slew after the buffer; a first version of the step that took every load of a clock net
buffered antenna diodes and clock-mux inputs as well (67), and was narrowed to the CLK and A_CLK pins.

Routing of the new build
------------------------

Global routing of the clock stage of ``top_cts_11`` (``top_route_17``, flow of commit ``9e6a465``, 8 threads) ended
without overflow after 16 extra iterations (Metal2 40.3%, Metal3 43.8%, Metal4 25.7%, Metal5 33.9% used); on
those routes setup read -0.839 ns at slow (TNS -63.352 ns) and hold -0.331 ns at fast before repair, and -0.241 ns
(TNS -2.935 ns) and -0.057 ns after it, with 244 diodes from the global antenna repair. The whole stage took 23
minutes. Detailed routing went from 41,260 violations after the first pass to 13,843, 13,036, 1,884, 1,135, 666,
360, 135, 105, 83, 33, 30 and 15.
