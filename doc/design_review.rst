Design review
=============

The first plan was reviewed against the hand-off sheet before any design work, and a second review covered the plan
after those fixes. Both worked concrete cases through the plan and report only faults shown by a failing case. R1 to
R7 come from the first review and cases 1 to 6 from the second, which all hold for the first plan too. M1 was
found by the reference model and changed the merger rules, F1 by the top's first routing, which changed the
floorplan, and T1 by the routed top's sign-off, which changed the read path, so these are kept here as well. The
specification and the `Interface <interface.rst>`__ note now carry every fix.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pages were bound to one group each. With four links at line rate and 4 us heartbeats a link's 13-page frame
       could lie in one group, and the merger's reads, which win, then held that group for about 100 cycles. A link
       writing its next frame there needed about 22 beats of buffer and had 8, so words were lost with ``out_ready``
       high.
     - high
     - Beats interleaved over the three groups, slot s = 8p + b in group s mod 3, and the allocator takes the
       lowest free page (Specification, Page buffer).
     - ``+test=workload`` with the figure bench_words_lost, buffer pipeline model
   * - R2
     - Frames were paired by count. A link that loses lock and misses one heartbeat is timed out of one timeframe,
       and each later frame is then discarded as the late one before it. With a long timeout its data are paired
       with the wrong orbit instead. A lost heartbeat block, an rx reset, a late first lock or an enable applied at
       the merger do the same.
     - high
     - Frame ends carry the low 16 bits of their orbit. The merger builds the oldest orbit, keeps newer frames for
       later and discards older ones. Enables are applied in the partition at a heartbeat (Interface, Merger rules).
     - ``+test=heartbeat``, ``+test=lock``, page protocol model
   * - R3
     - ``out_ready`` was registered. When the receiver drops it at edge k, the output logic still sees it high,
       loads the next beat and loses the one on the pins. When ready returns, one beat is taken twice, and a
       repeated ``out_last`` gives the receiver two timeframe ends.
     - high
     - ``out_ready`` goes from its pin to the flops that choose the next beat, and a registered copy drives the pop
       and the credits (Specification, Output stage and out_ready).
     - ``+test=stall_toggle``, ``+test=stall_long``, ``out_ready`` timing at the slow corner in the placed and
       routed runs of the top
   * - R4
     - A closing descriptor with zero words named the link's current page, which was then never read nor freed.
       With empty or page-aligned frames on four links all 192 pages were gone after 48 frames, and every link
       overflowed with ``out_ready`` high.
     - high
     - A zero-word descriptor carries no page and writes nothing, and the link keeps its prefetched page
       (Interface, Page write port).
     - ``+test=frames`` with the free-page count checked at the end, ownership invariant of the page protocol model
   * - R5
     - ``core_rst_n`` low for 2 core cycles in mid-traffic, with both pointers at 16. The read side restarts at zero
       while its synchronized write pointer still shows 16, and about 30 stale or repeated words reach the parser.
       A one-cycle ``rx_rst_n`` pulse races the same way.
     - medium
     - The FIFO halves leave reset by handshake, and every synchronized reset is stretched to 4 cycles of the
       slowest clock it crosses into (Specification, Resets).
     - ``+test=reset_rx``, ``+test=reset_core``
   * - R6
     - Tie cells were left out of the counts. Each flop's reset pin is tied by its own cell, so the partition is
       17,000 cells, 67% of the first 840 x 720 um outline. Choosing ``FIFO_DEPTH`` on the synthesized count picks
       24 and an outline too tall for the die. The top is about 26,000 cells with ties against 15,000 planned.
     - high
     - Cells are counted as placed, ties included, and ``FIFO_DEPTH`` is chosen on that count. Partition 840 x
       790 um, die 3,500 x 1,950 um (Specification, Budgets).
     - cell counts after synthesis and after floorplan in runs/, placed utilization of each level
   * - R7
     - The input register was to get an early rx branch. With data held 1.0 ns after rx_clk at the pin and about
       0.34 ns of input path, hold needs its insertion under 1.21 ns, while the 0.5 ns skew limit keeps it near the
       FIFO entries at 1.6 ns or more. No insertion meets both once the tree passes 1.7 ns.
     - medium
     - The input register stays on the balanced tree, and hold is met with delay cells on ``rx_data`` and
       ``rx_header`` (Specification, Budgets).
     - routed hold of the partition at the fast and slow corners on the link inputs, own link-input check against
       rx_clk at the pin
   * - Case 1
     - Two heartbeats in a row are lost at full rate. The open frame grows to about 1,200 words, 38 pages, and fills
       the link's 32-entry descriptor queue. An open frame can be neither sent nor dropped, and its frame end finds
       no entry, so the link hangs.
     - high
     - An overflow at any time rolls back the open frame's pages and drops its later words. Frame ends have 8
       entries of their own (Interface, Overflow).
     - ``+test=heartbeat`` (two lost heartbeats)
   * - Case 2
     - One bit error in a heartbeat's orbit, for example in bit 14, makes the frame it opens 16,384 orbits newer than
       the others. The merger marks the link missing and keeps that frame, and the link stays silent for about
       65 ms of 4 us heartbeats.
     - high
     - Orbit check at the frame's end. A frame whose opening orbit fails it gets the orbit flag and is discarded
       (Interface, Orbit check).
     - ``+test=heartbeat`` (orbit bit flip)
   * - Case 3
     - A frame that closes after the timeframe of its orbit was built becomes the oldest head frame, and the merger
       sends it as a second timeframe of the same orbit.
     - high
     - Head frames whose orbit equals the last built orbit or lies up to 64 behind it are discarded with their
       pages (Interface, Merger rules).
     - ``+test=late``
   * - Case 4
     - A link is disabled while its queue holds closed frames, and one more frame closes after the disable. When
       the link is enabled again more than 64 orbits later, these old orbits are the oldest, so the merger builds
       timeframes for them and marks the other links missing.
     - medium
     - Every frame of a disabled link is discarded, including the one that closes after the disable (Interface,
       Merger rules).
     - ``+test=lock``
   * - Case 5
     - One link is silent. The timeout of an orbit started when the merger was free, so each timeframe took the
       timeout plus its own sending time, longer than a heartbeat interval. The merger fell further behind with each
       orbit, and the healthy links overflowed with ``out_ready`` high.
     - high
     - The timeout of an orbit runs from the close of its first frame, and frame ends carry a close time stamp
       (Interface, Merger rules).
     - ``+test=late`` (silent link)
   * - Case 6
     - Each FIFO half left reset only after it had seen the other's reset asserted and then released. A core reset
       puts both halves in reset, and each then waits for the other's release.
     - high
     - Two signals each way, reset request and cleared. A half leaves reset when no request is active and it has
       seen the other half cleared since the latest request began (Interface, Resets of one domain).
     - ``+test=reset_rx``, ``+test=reset_core``
   * - M1
     - Found by the reference model after the fix of case 5. Link 1 sees an extra heartbeat 0.5 us into a 4 us
       frame. Its short frame starts the orbit's timeout, which passes before the other links close, so the other
       three links are late and their frames are discarded.
     - high
     - A head frame with the gap or lock-loss flag may have closed early, so its close starts a wait one heartbeat
       interval longer. A newer head frame also starts the wait (Interface, Merger rules).
     - ``+test=heartbeat``, ``+test=lock``, the model test of the extra heartbeat early in a frame
   * - F1
     - Found by the top's first global routing. The 72 um gaps between the SRAMs held about 200 usable vertical tracks
       each, but 1,007 nets cross the G0 and G1 rows, up to 265 through one gap, and standard-cell rows in the gaps
       took tracks as well. Global routing overflowed by 6,000 to 23,000 gcells.
     - high
     - Gaps of 130.08 um between macros and about 90 um at the die edges, with no rows in them, a 419.6 um control
       band and a 3,708.96 x 2,086.56 um die (Specification, Floorplan).
     - global routing of the placed top without overflow (runs top_floorplan, top_route_4), and after the clock
       tree with the taller control band (top_route_8, top_route_9, run record top_closure)
   * - T1
     - Found by the routed top's sign-off. The transport register's 3:1 group mux took its select from the stage-3
       tag, one register whose decode drove the 256 multiplexers over all four columns. Its buffer tree took 5.4 ns
       of the worst path, and setup missed by 1.080 ns at the slow corner (run top_signoff_4), by 2.708 ns on the
       extraction of the rebuilt top before its ECO (top_eco_6).
     - medium
     - The select is decoded from the stage-2 tag into one register set per 64-bit lane, kept apart in synthesis
       (Specification, Pipelines).
     - every bench run that reads pages (the transport data are checked against the reference model), setup at
       the slow corner of the routed top once it is rebuilt from this RTL

Closure review
--------------

A later review read the routed design's runs and reports and gave findings C1 to C7, each with the run that is to
close it.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The partition was 840.96 x 790.02 um (664,375 um2), while 62% of its placed cell area of 384,384 um2 gives
       840.96 x 752.22 um (632,587 um2).
     - high
     - The partition is built in 840.96 x 752.22 um, 199 rows with the same width and pin plan along x, the core
       derived from the margins by the floorplan script; the top's floorplan follows its abstract (Specification,
       RTL freeze).
     - the partition's whole sign-off run with the die-area goal (tfb_link_signoff_3), and its utilization from the
       placed-design check
   * - C2
     - 299 of the partition's 304 output buffers stood more than 100 um from their pins. ``wr_last`` left through a
       buf_1 driving 0.2 pF, and the top missed setup by 0.991 ns over 163 endpoints behind it (top_signoff_6).
     - high
     - Output buffers sized for the top's load, placed by query under their pins, launch flops in the rows below,
       the control inputs' buffers at their pins, all FIRM (Budgets, Port budgets). The placed-design check bounds
       the distances at 25 um and 100 um.
     - the placed-design check (``make check-placed``, and ``make check-placed-fails`` on a buffer 450 um from its
       pin), the partition's output delays at slow in tfb_link_signoff_3, and the top's setup at slow
   * - C3
     - The top's route from ``u_link3/wr_last`` ran about 500 um for pins 60 to 80 um apart, into 163 endpoints of
       the descriptor queue.
     - medium
     - Each partition's write-port and descriptor-queue registers placed by query as a register file just above its
       north pins, a buf_4 on each control pin, and the enables over the fanout limit buffered by location (runs,
       top_place, Write ports, SRAM data registers and repair buffers).
     - a quick global route of the placed top (top_place_14: the 132 ``wr_*`` routes 4,651 um in all, 72 um at
       most), then sign-off's setup at slow on the rebuilt top: no path from a partition's write-port pins among
       the misses of top_signoff_7 to top_signoff_9
   * - C4
     - 23 ``A_DIN`` pins of group 1 at 0.851 ns against 0.595 ns at slow, at the end of long routes, and two fanout
       buffers over their capacitance limit (top_signoff_6).
     - high
     - Write-data registers and a buf_4 on each ``A_DOUT`` placed beside each macro's pins, G1's and G2's in their
       channel (output registers beside ``A_DOUT`` congested the channel, top_route_20); repair to
       80% of the slew and capacitance limits at placement and on the global routes; buf_1 left out of repair; a
       buf_8 beside each SRAM input over 0.40 ns in the ECO.
     - the quick global route of top_place_14 (worst ``A_DIN`` 0.213 ns), then sign-off's electrical check in both
       modes at the three corners on the rebuilt top: no SRAM input over its limit in top_signoff_7 and
       top_signoff_8, and every electrical limit met in top_signoff_9 (the long routes of top_signoff_7 got
       repeaters in the third ECO round)
   * - C5
     - The top's own flops took core_clk at 3.544 to 4.855 ns at slow, and the skew across both levels was
       1.519 ns with 5.127 ns of insertion against 0.8 and 5.1 ns (top_sta_4).
     - high
     - A designed tree in place of the tree builder and its trim: equal trunks to the bands found by query, the same
       number of cells to every top register, SRAMs ahead by structure, the partitions on an H matched to the view's
       insertion (Specification, Clock trees); then delay buffers in front of early columns, branches, SRAMs and
       the partitions, measured on the extraction of the routed top, and on the final routed top the partitions'
       delay buffers taken out again while their latest sink is late. The own-script misses stand in
       signoff/pending while they are open.
     - the clock report at the clock stage (top_clock_8: 0.430 ns and 4.147 ns at slow, 0.266 ns at fast) and on
       the extraction of the routed top (top_clock_9: 1.273 ns and 5.417 ns at slow, open); build 23 estimates clock
       nets at the extraction's level (top_clock_10: 0.408 ns and 4.645 ns at slow on the estimates), and its
       extraction's report still misses (top_clock_11: 1.137 ns and 5.315 ns at slow, open), behind the core_clk
       mux driving the band trunks itself (fixed in the flow: insertion 5.024 ns on the extraction of build 26,
       top_clock_12) and band 0's trunk nets routed through the write-data strip at up to 1.8 times their
       estimated capacitance (not fixed: skew 1.047 ns in top_clock_12); on the fourth and fifth rounds' layouts,
       built before the mux fix, 1.036 ns and 5.192 ns at slow on sign-off's parasitics (top_sta_6, top_sta_7,
       open); build 27 (mux fix) on its routed top 0.921 ns and 4.703 ns (top_clock_13), the band splits of band 0
       detouring 240 um north; with the clock balance stage on the extraction after its second ECO round
       (flow/tfb_top/clock_balance.tcl) 0.628 ns and 4.707 ns on the flow's extraction (top_clock_14); build 28
       (the stage removing a column buffer without a sink, top_clock_balance_5): 0.644 ns and 4.743 ns at slow,
       0.279 ns and 1.913 ns at fast, on sign-off's parasitics of its final layout (top_sta_8, pass; the pending
       row is gone). The layout that meets it does not pass sign-off (top_signoff_11: setup and electrical).
       Build 29: 0.658 ns and 5.100 ns at slow, insertion over by less than 0.001 ns (top_sta_9, open); with the
       clock insertion trim (flow/tfb_top/clock_trim.tcl: one delay buffer out of the partitions' branch) 0.643 ns
       and 5.074 ns at slow, 0.290 ns and 2.074 ns at fast, on sign-off's parasitics of the trimmed layout, which
       passes its whole sign-off (top_sta_10, top_signoff_15, pass)
   * - C6
     - The top counted 28,979 logic cells after synthesis against about 7,000 planned (51,583 cells with ties,
       59,976 as placed), and the specification gave no count by unit, so nothing showed that every cell served
       the function.
     - medium
     - Each unit counted with the hierarchy kept and set against the plan (Specification, Cells by unit). Most of
       the logic is wide multiplexers, which the plan counted as a few gates a flop. The slot base's 192-way table
       became a division by 3, and the AXI slave's address and data registers lost their reset: 941 logic cells
       fewer in the two modules, 565 in the flat netlist (28,414).
     - ``make unit-cells`` (runs top_units_1, top_units_2), the flat synthesis top_synth_count, and bench, mutants
       and coverage on the changed RTL (top_count_1)
   * - C7
     - The placed top missed setup by 0.717 ns at slow with ideal clocks, in the free list, behind fanout trees of
       buf_1 (top_place_10).
     - low
     - Design repair builds its trees from the weakest buffer of the library, so every top stage leaves buf_1 out;
       the RTL is unchanged.
     - the placement reports of top_repair_1 (+0.024 ns), top_place_14 (+0.019 ns) and top_place_16 (-0.227 ns);
       top_place_18, with the SRAM delay cells, missed on one path (-0.733 ns); top_place_22, with the read
       buffers and the north outputs under their pins, reads -0.392 ns, and top_place_25, with the east and west
       port buffers at their pins, +0.009 ns

The top's remaining setup miss after C2, C3 and C7 (``tfb_top:slack`` in signoff/pending) is not a review finding of
its own. Its cause and fix are recorded in the run record top_closure (Build 27's ECO rounds, and the tail page
register): the descriptor queue keeps its tail page in a register since commit 821ee2c, covered by bench, mutants and
coverage (top_function_2); no layout with that register has been through sign-off.

The bench runs belong to the testbench ``tfb_tb``, and the two Murphi models run with ``make model`` (see the
`Test plan <test_plan.rst>`__).
