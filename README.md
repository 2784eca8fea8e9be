# Annatto-TFB

Annatto-TFB is the timeframe builder of a continuous-readout detector concentrator, in IHP SG13G2 at a 115.2 MHz
core clock. Four link partitions (`tfb_link`, one hardened block placed four times) receive 64b/66b blocks on their
recovered clocks, check and descramble them, cross into core_clk and write each heartbeat frame as 256-byte pages into
a 48 KB page buffer of 12 SRAMs at the top (`tfb_top`). When every enabled link has closed the same orbit, the merger
sends a timeframe header and each link's pages, in link order, on a 256-bit output stream. An AXI4-Lite slave holds
the control and status registers.

![Routed top level](doc/images/tfb_top.png)

The picture is the placement of the routed top of build 25 after its two timing ECO rounds and their antenna rounds
(run `top_final_25`), drawn from its GDS by scripts/layout_picture.py (`make tfb_top-picture`). The four partitions
(framed) stand along the south edge with the control band above them, then come the three SRAM rows in orange (G0,
G1 mirrored, G2) with their gaps, and the output band at the north edge. Registers are dark blue, buffers and
inverters green and other logic light blue. Wires and the power grid are left out.

## Status

**Not signed off.** The partition `tfb_link` passes its whole `signoff run` with the die-area goal in the outline
that the RTL freeze set (840.96 x 752.22 um), built again from its sources in the present build folder
(`tfb_link_signoff_7`, SIGNOFF PASS, 29 checks, setup +0.268 ns, hold +0.031 ns). The top `tfb_top` has no routed
and repaired layout of this RTL yet that sign-off could judge:

- Build 24 (flow of commit 55e04ba) repeats build 23 through detailed routing (0 violations, `top_route_24`). On its
  extraction the core_clk tree misses at slow: skew 1.137 ns and insertion 5.315 ns against 0.8 and 5.1 ns
  (`top_clock_11`), behind the core_clk mux driving the band trunks itself and band 0's trunk nets coming out of
  detailed routing at up to 1.8 times their estimated capacitance. Its ECO round stopped twice with DRT-0206 on the
  port net `s_axi_rdata[9]`, a 2.2 mm route from a buf_2 port buffer in the control band to its east pin, once with
  that net's wires kept (`top_eco_13`, as `top_eco_12` on build 23) and once after routing every net again, in the
  antenna round that followed (`top_eco_14`).
- Build 25 (commit 1ba069e in its own build folder, 6 threads) puts the port buffers of the east and west outputs
  beside their pins. Placement +0.009 ns at slow (`top_place_25`), clock stage +0.135 / +0.088 ns, global routes
  without overflow, detailed routing to 0 violations, and its first ECO round, which now routes every net again, to
  0 violations with its antenna rounds (`top_eco_15`). On the extraction after that round setup reads -2.576 ns at
  slow (TNS -379.0 ns), behind `page_valid` of link 2's write port driving 0.814 pF with 2.468 ns of slew into the
  free list; hold passes (+0.076 / +0.048 ns). Its second ECO round (`top_eco_16`) and its antenna rounds end at 0 violations, and the final stage reads setup
  -0.392 ns at slow (TNS -2.94 ns, the same free-list paths) and hold -0.018 ns at fast on the flow's nominal
  extraction (`top_final_25`). Flat across both levels on those databases: functional setup -0.392 ns at slow,
  hold -0.017 ns (functional) and -0.008 ns (shift) at fast (`top_sta_5`); core_clk skew 0.950 ns and insertion
  4.911 ns at slow, 0.495 / 2.195 ns at fast (`top_clock_13`). Sign-off has not run on this layout.
- Build 26 (commit edbadad, with a trunk buffer behind each clock mux) repeats build 25's placement and routes to
  0 violations (`top_route_26`: global routes without overflow). On its extraction core_clk insertion meets its
  limit, 5.024 ns at slow, and skew still misses, 1.047 ns (`top_clock_12`); setup reads -1.489 ns at slow before
  its first ECO round, which was in detailed routing when these figures were recorded.

The last whole sign-off run of the top is therefore still that of the previous build on the partition's first
outline (`top_signoff_6`: SIGNOFF OPEN, setup -0.991 ns at slow behind `u_link3/wr_last` and 26 slew pins at SRAM
inputs). Every miss is on the pending list (signoff/pending). Figures are those of the runs named, recorded in
runs/top_closure.rst and runs/runs.csv up to commit e818a32.

The congestion of the first global routes of this build (`top_route_20`, 2,478 overflow over G1, the G1/G2 channel
and G2) came from the SRAM output registers placed beside `A_DOUT` in the channel, which pulled the read logic in;
each pin now drives a buf_4 beside it and the register stands where its logic pulls it. The clock-gate enables of
the output lanes ran from `out_ready` at the north pins down to `out_valid` in the control band and back; the north
outputs' registers now stand under their pins (run record top_place, Read buffers at the SRAM outputs; Output
ports).

The partition's part of the top's setup miss is closed at its cause: `wr_last` now leaves through a buf_8 18 um
from its pin (was a buf_1 787 um away with 0.2 pF of route), and the placed-design check bounds every band port's
buffer at 25 um and flop at 100 um. On a quick global route of the placed top, the 132 `wr_*` routes from the
partitions' control pins total 4,651 um with 72 um at most (53,971 and 1,008 um before), and no SRAM data input is
over its slew limit (run record top_place).

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, die-area goal met | `signoff run signoff/tfb_link.toml` on the partition built again for build 24 (`tfb_link_signoff_7`, as `tfb_link_signoff_6`; 28 checks in `tfb_link_signoff_5`) |
| partition outline and utilization | 62%, at most 632,590 um2 | 840.96 x 752.22 um (632,587 um2); 62.5% of the core placed | `tfb_link_signoff_5` (goals); `make check-placed` on `tfb_link_outline_2` |
| partition setup / hold, both modes, slow, typical, fast | >= 0 ns | +0.268 / +0.031 ns | `tfb_link_signoff_5` |
| partition DRC, LVS, antennas, routing, electrical | clean | clean | same |
| partition port band: buffer / flop from its pin | 25 / 100 um (own limits) | 18.7 / 73.5 um, 299 ports | `make check-placed` on `tfb_link_outline_2` |
| partition cells, routed | about 17,000 as placed | 19,289 without fill | `tfb_link_outline_2` |
| rx_clk skew / insertion from the partition pin | 0.5 / 2.7 ns | 0.255 / 1.416 ns (slow, worst of the four) | `make clock-report` on the previous build (`top_sta_4`) |
| Gray pointer buses, delay / bit spread, every bus of u_link0 to u_link3 | 4.0 / 1.0 ns | 0.753 / 0.219 ns (slow), 0.306 / 0.089 ns (fast) | `make gray-report`, flat, on the netlists and sign-off parasitics of `tfb_link_signoff_2` and `top_signoff_6` (run `top_gray_1`, excerpt in runs/top_gray_report.txt) |
| FIFO read data to its core_clk capture | 8.68 ns | 1.615 ns (slow), 0.598 ns (fast) | same run |
| link inputs against rx_clk at the pin (R7) | >= 0 with 4.5 ns in, 1.0 ns hold | pass at slow and fast | `make link-inputs` on the previous build (`top_sta_4`) |
| words lost with ready high, 40,000 core cycles | 0 | 0 | bench `+test=workload`, full-rate part, four link clocks at -100, -30, +40 and +100 ppm (figure bench_words_lost, `top_function_1`) |
| output burst rate inside a timeframe | 100% | 100% | same (figure bench_out_burst_rate_pct) |
| drops of whole links with ready stalled | clean | 24 overflowed frames in two 20 us stalls, none of their words sent, every other frame whole, 188 pages free after | bench `+test=workload`, its stall part (Test plan, Drop checks), `top_function_1` |
| top's own logic cells after synthesis | about 7,000 planned (Specification, Cells by unit) | 28,414 (28,979 before the C6 changes) | `top_synth_count`; `make unit-cells` (`top_units_2`) |
| top placed setup, slow corner, ideal clocks | within 5% of the period (-0.43 ns) | +0.009 ns with the east port buffers at their pins; -0.392 ns before, on one path, the free list's release register | `top_place_25` (and `top_place_26`); `top_place_22` to `top_place_24` |
| core_clk skew / insertion across both levels, clock stage of this build | 0.8 / 5.1 ns | 0.430 / 4.147 ns at slow, 0.266 / 1.795 ns at fast, on the stage's estimates | `make clock-report` on `top_cts_22` (`top_clock_8`) |
| core_clk skew / insertion across both levels, clock stage of build 23 (clock nets at 0.22 fF/um) | 0.8 / 5.1 ns | 0.408 / 4.645 ns at slow, 0.222 / 1.931 ns at fast, on the stage's estimates | `make clock-report` on `top_cts_23` (`top_clock_10`) |
| top first ECO round | runs through | build 25: through detailed routing (0 violations) and its antenna rounds; setup -1.456 ns at slow before it, **-2.576 ns** on the extraction after it. Builds 23 and 24: stopped with DRT-0206 on `s_axi_rdata[9]` | `top_eco_15`; `top_eco_12` to `top_eco_14` |
| top setup / hold after the clock stage | >= 0 ns | +0.127 ns at slow / +0.092 ns at fast | `top_cts_22` |
| top global route overflow; setup / hold on the global routes | 0; >= 0 ns | 0 (8.68 m of wire); -0.141 ns at slow (free list bitmap) / -0.040 ns at fast; 2,478 on the first build of this RTL | `top_route_22`; `top_route_20` |
| top detailed routing violations, this build | 0 | 0 after the passes and two antenna rounds (2 h 10 min at 8 threads) | `top_route_22` |
| core_clk skew / insertion across both levels, routed top | 0.8 / 5.1 ns | **1.047** / 5.024 ns at slow, 0.464 / 2.057 ns at fast, on the ECO stage's extraction before the ECO (build 26); 1.137 / 5.315 ns on build 24, 1.273 / 5.417 ns on build 22 | scripts/clock_report.tcl on `5_route` (`top_clock_12`; `top_clock_11`, `top_clock_9`) |
| mutants caught at the top (all, control) | 85%, 70% (locked) | 29 of 30, 18 of 20 | `top_function_1` |
| mutants caught in the partition (all, control) | 85%, 70% | 27 of 30, 20 of 20 | `tfb_link_signoff_5` |
| coverage, lines / branches | 90% | top 99.81% / 99.75%; partition 100% / 100% | `top_function_1`; `tfb_link_signoff_5` |
| top setup / hold, flat across both levels, build 25's final layout (flow's nominal extraction) | >= 0 ns | **-0.392 ns** at slow (TNS -2.94 ns); hold **-0.017 ns** (functional) and **-0.008 ns** (shift) at fast | `make flat-timing` (`top_sta_5`) |
| core_clk skew / insertion across both levels, build 25's final layout | 0.8 / 5.1 ns | **0.950** / 4.911 ns at slow, 0.495 / 2.195 ns at fast | `make clock-report` (`top_clock_13`) |
| *previous build, routed top on the first partition outline:* | | | |
| top detailed routing violations | 0 | 0 after each ECO round and its antenna rounds | `top_route_17`; `top_eco_9`, `top_eco_10` |
| top LVS, DRC, routing, grid, parasitics, antenna, crossings | clean | clean (DRC 862 rules, 0 markers) | `top_signoff_6` |
| top setup / hold, signoff's extraction | >= 0 ns | func setup -0.991 ns at slow (163 endpoints, all from `u_link3/wr_last`, TNS -93.11 ns); hold +0.053 ns at fast; shift passes | `top_signoff_6` |
| top setup, flat across both levels | >= 0 ns | -1.336 ns at slow (TNS -153.8 ns); hold and shift pass | `make flat-timing` (`top_sta_4`) |
| core_clk skew / insertion across both levels | 0.8 / 5.1 ns | 1.519 / 5.127 ns at slow; 0.695 / 2.160 ns at fast | `make clock-report` (`top_sta_4`) |
| top electrical | clean | 26 slew pins at slow (23 SRAM `A_DIN` of group 1, worst 0.851 ns against 0.595), 2 capacitance pins | `top_signoff_6` |
| top electromigration against the LEF's DC limits | below 1 | 0.916; partition 0.143 | `make em-check` (`top_sta_4`) |
| scan flush through every chain | every chain | 48 chains, 786 shifts, 0 failed | `make scan-flush-tfb_top SCAN_STAGE=6_final` (`top_scan_flush_3`) |
| channels between partitions | 30 um max | 29.76 um | same floorplan in this build |
| top static IR drop | 2.0% | 0.687% (8.2 mV) | `top_signoff_6` |
| top power on the bench's workload | | 176.7 mW (SRAMs 114.7 mW) | `top_signoff_6` |

## Closed

- RTL of both levels at full size, with the reference model, the Murphi models and the self-checking testbench (12
  runs, about 16 s together), all passing. Every finding of the design review (R1 to R7, F1), the six cases of the
  second review, the model's finding M1 and T1 are fixed, each with the run that covers it (the design review table).
- The four-clock bench run of the requirements' second ask: `+test=workload` runs the four link clocks at -100,
  -30, +40 and +100 ppm with independent phases, loses no word with ready high over 42,365 core cycles, and then
  stalls ready twice for 20 us and asserts clean drops of whole links (Test plan). It runs on the RTL and, through
  the gate-level check, on the final netlists of both levels. `make bench-drop-fails` shows the drop checks failing
  on an RTL copy without the overflow rollback.
- The Gray-bus report of the first ask, flat in the top for every instance, bus and corner (`make gray-report`,
  `top_gray_1`), and its failing case.
- RTL freeze at commit 6d95fcf, and the cell-count changes of design review C6 (slot base and AXI slave, commit
  b52c7ae), with bench, mutants and coverage run again on them (`top_function_1`).
- The partition `tfb_link` in its 62% outline (design review C1) with its port band (C2): SIGNOFF PASS with the
  die-area goal (`tfb_link_signoff_5`).
- The top's placement: the 5% target at slow with ideal clocks (`top_place_22`, after the cause of the earlier miss,
  buf_1 repair trees, was fixed, C7), and the write-port and SRAM routes of C3 and C4 short on a quick global route
  (run record top_place).
- The top's designed core_clk tree (C5) meets skew and insertion at the clock stage at both corners
  (`top_clock_8`), and the clock stage meets setup and hold (`top_cts_22`).
- The top's global routes end without overflow (`top_route_22`).
- `make handoff`, which builds the views, netlists, SPEF, SDC and reports of both levels with a manifest
  (`handoff_1` on the previous build), and the integration notes (doc/integration.rst).
- CI (`make ci`): the bench with mutants and coverage, the partition flow through placement with its checks,
  `signoff run --early` at both levels, the model tests and the placed-design check.
- Own checks, each shown to fail on a planted fault: scan shift, four-state reset simulation, Gray-bus report, flat
  timing, clock report, link-input check, EM check, placed-design check (port band among them).

## Open

- The top has no routed layout of this RTL through both ECO rounds and the final stage that sign-off could judge
  (Status). The detailed router stopped with DRT-0206 on `s_axi_rdata[9]` in every ECO round of builds 22 to 24
  (`top_eco_11` to `top_eco_14`), whether the net kept its wires or was routed afresh; the cause inside the router is
  not known. Build 25 moves the port buffers to the pins and passes its first ECO round, but routing every net again
  in an ECO round changes the routes of nets that the round did not repair: the extraction after it read -2.576 ns
  at slow against -1.456 ns before it (`top_eco_15`).
- core_clk skew at slow on the extraction of a routed top: 1.047 ns against 0.8 ns (`top_clock_12`, build 26;
  insertion 5.024 ns passes). Build 24 read 1.137 and 5.315 ns (`top_clock_11`); the core_clk mux's own drive of the
  band trunks, fixed in commit edbadad, accounted for the insertion. The top's own flops still spread from 3.710 to
  4.756 ns: band 0's trunk nets, routed on Metal4 and Metal5 through the strip where the partitions' write data
  cross, come out at up to 1.8 times their estimated capacitance, which no stage of the flow accounts for yet.
- Next for the top: the whole sign-off run on build 25's final layout (the first layout of this RTL through both ECO
  rounds), and an ECO round that routes only what it changed without the router's DRT-0206 stop, so that the
  rounds converge; build 26 (with the clock mux fix) was in its first ECO round when these figures were recorded.
- Top sign-off: the last whole run (`top_signoff_6`, previous build) is SIGNOFF OPEN on slack (-0.991 ns at slow,
  behind `u_link3/wr_last`) and electrical (26 slew and 2 capacitance pins), both pending. Their causes are fixed in
  this build's partition and placement, which are not routed yet.
- Own-script misses, listed in signoff/pending under `clock-report` and `flat-timing`: core_clk skew 1.047 ns on
  build 26's routed top before its ECO (`top_clock_12`) and 0.950 ns on build 25's final layout (`top_clock_13`), and
  flat setup -0.392 ns at slow with hold -0.017 ns at fast on build 25's final layout (`top_sta_5`, the flow's
  nominal extraction).
- The hand-off views of `make handoff` come from the previous routed top, whose partition abstract is 790.02 um
  high; the current partition's views do not fit that top.
- Sign-off reads the flow platform's copy of the cell Liberty (revision 0.1.3), and the flow and the own timing
  scripts read the kit's copy (revision 0.1.4). On the same netlist and SPEF the kit's copy reads setup 0.167 ns
  worse at slow (run record handoff), so the flow's and own scripts' timing is the more pessimistic.
- The top's write steering maps to about nine cells a bit (6,912 logic cells in three groups), where an AND-OR of
  three cells a bit would do; the mapping is left as synthesis gives it (Specification, Cells by unit).
- Crossings between the top's registers and the partitions' pins are listed under scheme `other` for the functional
  mode (signoff/tfb_top.toml), since one view serves both modes; sign-off takes them on their reason.
- The four-state check runs the RTL flattened by Yosys; on the mapped netlist gate-level X pessimism leaves outputs
  unknown (Own checks: scan flush and four-state simulation).

The figures come from the runs named in each row (records in `runs/`, table in runs/runs.csv). The partition's
figures come from `tfb_link_outline_2` and its whole run `tfb_link_signoff_5`, made with the flow, RTL and
configuration of this commit; `tfb_link_signoff_6` and `tfb_link_signoff_7` repeat them on the partition built
again in builds 23 and 24. Build 24 ran with the flow of commit 55e04ba through `top_eco_13`, `top_eco_14` with that
of bfce068 and its antenna round with that of 0e5be84 (taken back after it). Build 25 ran in its own build folder with
6 threads, with the flow of commit 02780f5 (port buffers at the pins, every net routed again in an ECO round) and
the antenna change of 0e5be84, which found nothing to do there either. Build 26 runs with the flow of commit
edbadad. `top_clock_11` and `top_cts_trial_mux` are own runs on build 24's databases, recorded in the run record
top_closure with their commands. The runs of build 23 (`top_place_23` to `top_eco_12`) ran with the flow of commit bc20043. `top_place_22`, `top_cts_22`,
`top_clock_8`, `top_route_22`, `top_clock_9` and `top_eco_11` ran with the flow before the clock estimate of commit 5bf0853; `top_route_20` and `top_route_21` ran with the flows of commits 487d1dc and 4eda2f5; `top_place_16` and
its quick global route ran with the flow of commit 1532600, before the SRAM delay cells; `top_function_1` ran on the
RTL and bench of this commit. The rows marked as the previous build come from the top of `top_place_10` to
`top_signoff_6` (RTL of 6d95fcf, partition of `tfb_link_rebuild` in its first outline) and its own checks
`top_sta_4` and `top_scan_flush_3`, as recorded in the run record top_closure. CI (`bash .ci/run` on a clean
clone with an empty HOME) passed on commit 5dfe45c in 6 min 10 s.
