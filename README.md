# Annatto-TFB

Annatto-TFB is the timeframe builder of a continuous-readout detector concentrator, in IHP SG13G2 at a 115.2 MHz
core clock. Four link partitions (`tfb_link`, one hardened block placed four times) receive 64b/66b blocks on their
recovered clocks, check and descramble them, cross into core_clk and write each heartbeat frame as 256-byte pages into
a 48 KB page buffer of 12 SRAMs at the top (`tfb_top`). When every enabled link has closed the same orbit, the merger
sends a timeframe header and each link's pages, in link order, on a 256-bit output stream. An AXI4-Lite slave holds
the control and status registers.

![Routed top level](doc/images/tfb_top.png)

The picture is the routed top after its timing ECO (run `top_eco_5`), drawn from its GDS by
scripts/layout_picture.py: the four partitions along the south edge, the control band above them, the three SRAM
rows (G0, G1 mirrored, G2) with their gaps, and the output band at the north edge.

## Status

**Not signed off.** The partition `tfb_link` gives SIGNOFF PASS. The top `tfb_top` is routed, repaired by a timing ECO
on its routed database and written to GDS. Its latest whole `signoff run` (`top_signoff_4`, with `--record`) passes 26
checks, DRC and LVS among them, and every check that reads its final netlist; it fails on slack, electrical, clock
slew and antenna checks (signoff/pending). So the design as a whole is not signed off. RTL freeze is declared (below).

The top was being rebuilt on the RTL of a06b390 with partition timing views that serve both modes, a clock stage that
clones gates per band between SRAM rows, splits roots over the fanout limit, balances scan_clk to the partitions and
repairs with slew and capacitance margins, more global-routing capacity above the partitions, and an ECO that
repairs on sign-off's RC corners. Its placement, clock tree, global and detailed routing were done (`top_place_9`,
`top_cts_10`, `top_route_16`: 0 routing violations, one net over the antenna ratio), and its ECO stopped twice
(`top_eco_6` on congested global routes, `top_eco_7` in its first antenna round). The routed top's read mux, which
that rebuild had not fixed, then called for the RTL change of design review T1 (commit 6d95fcf), so the third ECO
run was stopped and the top is being built again from synthesis with this commit's RTL, flow and partition views
(which now read the partition's extraction at sign-off's RC scaling). Its placement misses setup by 0.717 ns at
slow with ideal clocks, in front of the free list rather than the read mux (`top_place_10`); after its clock tree
setup is +0.111 ns and hold +0.071 ns on placement estimates (`top_cts_11`). Its global routes end without
overflow, and after repair on them setup reads -0.241 ns at slow (TNS -2.935 ns) and hold -0.057 ns at fast
(`top_route_17`); its detailed routing was running at this commit. The ECO now starts with a shift-mode hold
session of its own and buffers clock pins at the end of long clock routes (`top_shift_1`, `top_clock_slew_2`). The
sign-off figures below are still those of the previous build (`top_eco_5`, RTL of a06b390).

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | `signoff run signoff/tfb_link.toml` on the partition rebuilt from an empty build (run `tfb_link_rebuild`) |
| partition setup / hold, both modes, slow, typical, fast | >= 0 ns | +0.055 / +0.085 ns | same |
| partition DRC, LVS, antennas, routing | clean | clean | same |
| rx_clk skew / insertion from the partition pin | 0.5 / 2.7 ns | 0.255 / 1.470 ns (slow, worst of the four) | `make clock-report`, flat, on the signed-off partition and the top of `top_signoff_3` (run `top_sta_1`) |
| Gray pointer buses, delay / bit spread | 4.0 / 1.0 ns | 0.753 / 0.220 ns (slow), 0.306 / 0.090 ns (fast) | `make gray-report` on `tfb_link_rebuild` with signoff's parasitics (excerpt in runs/tfb_link_gray_report.txt); passes again in `top_sta_1` |
| link inputs against rx_clk at the pin (R7) | >= 0 with 4.5 ns in, 1.0 ns hold | pass at slow and fast | `make link-inputs`, flat, on the routed partition and the routed top (run `top_sta_1`) |
| words lost with ready high, 40,000 core cycles | 0 | 0 | bench `+test=workload` (figure bench_words_lost) |
| output burst rate inside a timeframe | 100% | 100% | bench `+test=workload` (figure bench_out_burst_rate_pct) |
| partition cells as placed (R6) | about 17,000 | 17,292 at FIFO_DEPTH 10 (19,292 routed) | `tfb_link_rebuild` |
| partition utilization | 62% | 65.1% in the 840.96 x 790.02 um outline; 62% gives 840.96 x 752.22 um | `tfb_link_rebuild` (Specification, RTL freeze) |
| top's own cells as placed | 15,000 planned (26,000 with ties); revised to 60,000 as placed (Specification, Revised cell budget) | 59,715 (12,441 ties); 59,976 on the RTL of 6d95fcf (12,454 ties) | `top_place_7`; `top_place_10` |
| top placed setup, slow corner | within 5% of the period (-0.43 ns) | 0.000 ns; -0.717 ns on the RTL of 6d95fcf with estimates at sign-off's RC corners (free list, behind buf_1 fanout trees) | `top_place_7`; `top_place_10` |
| top global route overflow | 0 | 0 after the clock tree; in the rebuild 199 at 15% on Metal4 and Metal5, 0 at 5% | `top_route_8`, `top_route_9`; `top_route_13`, `top_route_16` |
| top setup / hold after repair on the global routes | >= 0 ns | -0.248 ns (TNS -0.453 ns) / -0.195 ns at fast, rebuild | `top_route_16` |
| top detailed routing violations | 0 | 0 after the ECO's two antenna rounds; rebuild 0 after detailed routing and two antenna rounds (1 net over the ratio) | `top_eco_5`; `top_route_16` |
| top setup on the extraction of the routed rebuild, sign-off's RC corners | >= 0 ns | -2.708 ns at slow (TNS -691.2 ns, 606 endpoints, read mux first) before the ECO | `top_eco_6` (its first report) |
| top LVS, routing, grid, parasitics, checks on the final netlist | clean | clean | `top_signoff_3`, `top_signoff_4` |
| top DRC | clean | clean (3 of 3 items; density not checked by signoff) | `top_signoff_4` |
| top setup / hold, func, signoff's extraction | >= 0 ns | setup -1.080 ns at slow (271 endpoints); hold -0.014 ns at fast (1 endpoint), met at slow and typical | `top_signoff_3`, `top_signoff_4` |
| top clock tree of the rebuild, placement parasitics | skew 0.8 ns | core_clk registers 3.581 to 4.307 ns at slow (0.726 ns; 0.897 ns in `top_cts_4`); setup +0.133, hold +0.086 ns. New RTL with estimates at sign-off's RC corners: 3.456 to 4.370 ns (0.913 ns); setup +0.111, hold +0.071 ns | `top_cts_10`; `top_cts_11` |
| top setup / hold, flat across both levels, func | >= 0 ns | setup -1.181 ns at slow; hold +0.034 ns at slow, -0.037 ns at fast | `make flat-timing` (run `top_sta_1`) |
| core_clk skew / insertion across both levels | 0.8 / 5.1 ns | 1.294 / 5.106 ns (slow, flops and macros) | `make clock-report` (run `top_sta_1`) |
| SRAM clock ahead of the registers | about 0.4 ns | 0.481 ns | same |
| top electromigration against the LEF's DC limits | below 1 | 0.936 (Metal1 into a cell pin); partition 0.143 | `make em-check` on the currents of `top_signoff_3` (run `top_em_2`) |
| scan flush through every chain of the final netlists | every chain | 48 chains at the top with the partitions' 8 each, 785 shifts, 0 failed | `make scan-flush-tfb_top SCAN_STAGE=6_final` (run `top_scan_flush_1`) |
| channels between partitions | 30 um max | 29.76 um | `top_place_7` |
| mutants caught at the top (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (survivors explained in the test plan, Mutant survivors); the same survivors on the RTL with lane selects | `top_signoff_3`; `top_t1_1` |
| coverage, lines / branches | 90% | top 99.81% / 99.76%, 99.81% / 99.75% on the RTL with lane selects; partition 100% / 100% | `top_signoff_1` (the check passes again in `top_signoff_3`, same RTL and bench), `top_t1_1`; `tfb_link_rebuild` |

## Closed

- RTL of both levels at full size, with the reference model, the Murphi models and the self-checking testbench (12
  runs, about 13 s together), all passing. Every finding of the design review (R1 to R7, F1), the six cases of the
  second review and the model's finding M1 are fixed in the specification and the RTL, each with the run that covers
  it (the design review table). T1, the read-mux select found by the routed top's sign-off, is fixed in the RTL;
  its timing is to be measured on a top built from it.
- RTL freeze, first at commit a06b390 and again at commit 6d95fcf with the read path's lane selects (design review
  T1), the last change to rtl/, which the read-mux setup miss of the routed top called for. The top's layout and
  sign-off figures below come from the RTL of a06b390, and the top has not been built from the new RTL yet; the
  partition's RTL is unchanged. From the placed cell area of the partition (384,384 um2, run tfb_link_rebuild, place
  stage), 62% utilization gives a core of 619,975 um2, 197 rows over the 831.36 um core width, and an outline of
  840.96 x 752.22 um (632,587 um2) for the die_area_um2 goal (Specification, RTL freeze).
  Coverage runs in CI from here on.
- The partition `tfb_link`: synthesis, floorplan, scan, clock tree, routing, GDS and views through `make`, and
  SIGNOFF PASS, rebuilt from an empty build.
- The top `tfb_top` through `make`: synthesis, floorplan (die 3,708.96 x 2,086.56 um), scan, clock tree, global
  routing without overflow, detailed routing, a timing ECO on the routed database, antenna repair, fill and GDS with
  the partitions' and SRAMs' layouts (run record top_closure). Its final netlist reads in every tool, and DRC, LVS,
  routing, parasitics, structure, crossings, equivalence, gate-level simulation, power and IR pass (`top_signoff_4`).
- CI (`make ci`): the bench with mutants and coverage, the partition flow through placement with its checks,
  `signoff run --early` at both levels, the model tests and the placed-design check.
- Own checks, each shown to fail on a planted fault: scan shift, four-state reset simulation, Gray-bus report, flat
  timing, clock report, link-input check, EM check. Scan shift, the Gray-bus report, the link-input check and the
  EM check pass on the routed levels; flat timing and the clock report run there and fail as listed below.

## Open

- Top timing, functional mode. On signoff's extraction setup misses by 1.080 ns at the slow corner over 271 endpoints,
  in front of the transport registers behind the read mux, and hold by 0.014 ns on one SRAM data input at the fast
  corner (`top_signoff_3`, `top_signoff_4`). The flow's own extraction read -0.530 ns (`top_eco_5`): sign-off times the
  slow corner with the extracted capacitance scaled by 1.12 and the fast one by 0.88, and the same path reads -0.425 ns
  on the nominal SPEF and -1.080 ns on sign-off's (`top_rc_1`). The ECO, the partition's timing views and the top's
  estimates in every stage now use sign-off's scaling. One output, scan_out[24] from u_link3, misses setup by 0.039 ns.
  The read mux's select, `tag_group[3]` of the read path, fans out over all four columns, and after repair on the global
  routes of the rebuild it still missed by 2.084 ns at density 0.50 (`top_route_12`); at 0.60 it had been -0.878 ns
  (`top_route_9`). A later clock on the transport registers can move little inside the clock limits (`top_skew_1`), so
  the read path now registers the select once for each lane (design review T1); the top is still to be built from that
  RTL.
- Top timing, shift mode. With the partition views written in the functional mode, shift paths into and out of the
  partitions failed by up to 14.76 ns in signoff's shift mode (`top_signoff_4`). The flow now writes views for both
  modes, and each mode's SDC stops the other mode's clocks at the partition pins: on the same layout every shift
  setup item passes, and output hold misses by 0.252 ns at slow on seven partition scan outputs (`top_timing_4`);
  the rebuilt clock stage delays the partitions' scan_clk to the top's registers for these. Flat timing of both
  netlists, which does not use the views, meets shift setup by 23.4 ns and misses shift hold by 0.415 ns at slow
  and 0.202 ns at fast, from scan_in ports into chain heads in the output band, whose clock comes 0.94 ns after the
  mean that the port delays count from; the flow repairs hold in the functional mode only (run top_sta_1).
- Top clock tree. Across both levels core_clk spreads 1.294 ns with a latest arrival of 5.106 ns at the slow corner
  (specification 0.8 and 5.1 ns) on the layout of `top_eco_5` (run top_sta_1). 322 clock pins exceed 150 ps of slew
  at typical, mostly output FIFO registers whose leaf buffers stood up to 270 um away, and 18 roots of gated trees
  drive 32 registers each against the fanout limit of 8. The rebuilt clock stage clones gates per band and splits
  those roots: 0.726 ns of spread on placement parasitics and 100 register-driving clock buffers more than 100 um
  from their registers, against 311 (`top_cts_10`, `top_cts_7`); not yet routed.
- Electrical: 754 pins over the slew limit at slow, led by the scan_mode and scan_en trees, which case analysis hid
  from the flow's repair, and the partitions' write-data outputs; 17 pins over capacitance (`top_signoff_4`). The
  rebuilt clock stage buffers both trees and repairs with margins; not yet routed.
- Antennas: 5 nets over the ratio after the ECO's two antenna rounds (worst 428.7 on Metal3 at an SRAM data input);
  the antenna stage now runs three rounds. A stricter copy of the kit's antenna deck, made at run time and not part
  of `make`, found on the same GDS the nets of sign-off's check and four more places with cumulative ratios of
  200.8 to 219.1 against 200, none at a partition pin (`top_antenna_strict_1`).
- ECO of the rebuild: on the extraction of the routed rebuild the read mux misses setup by 2.708 ns at slow. The
  transport registers keep at least 3.85 ns of slack on their outgoing paths, but their clock already arrives at
  4.30 to 4.75 ns against the 5.1 ns insertion limit, with the registers spread over 1.121 ns (`top_skew_1`), so a
  later clock can move little. The ECO's global routes overflow by 171 in the strip above the partitions, and are now
  allowed to end congested, the detailed router clearing them (0 violations in `top_eco_7`); its antenna rounds now
  run in a stage of their own. A third run on that routed top (`top_eco_8`) was stopped for the RTL change.
- Routing of the rebuild: the first global routes of `top_cts_10` overflowed by 199 in the strip above the
  partitions (`top_route_13`), and by 188 with the trunks' rules taken off first (`top_route_15`). With Metal4 and
  Metal5 at a 5% adjustment they end without overflow, and after repair on them setup reads -0.248 ns (TNS
  -0.453 ns) and hold -0.195 ns at fast (`top_route_16`; -0.878 ns, -6.699 ns and -0.233 ns in `top_route_9`).
  Detailed routing then ended at 0 violations after 27 passes and two antenna rounds, with one net over the ratio
  (`top_route_16`). That build was left for the RTL change, and the new one has its own routing still to run.
- The four-state check runs the RTL flattened by Yosys; on the mapped netlist gate-level X pessimism leaves outputs
  unknown (Own checks: scan flush and four-state simulation).

The figures come from the runs named in each row (records in `runs/`), all on the RTL of commit a06b390 but `top_t1_1`,
`top_place_10` and `top_cts_11`, which ran on the RTL of commit 6d95fcf, the last two with the flow of commit 9e6a465.
The partition's runs used the flow as it stands at commit 981ecba, whose later changes leave the partition's stages
unchanged. The top's runs top_place_7 to top_route_10 used the flow of commit f836275; top_eco_5, top_signoff_3 and the
own checks on them (top_sta_1, top_scan_flush_1) the flow of commit 4eed40d and the sign-off configuration of commit
1659ae0; top_em_2 the EM scripts of commit 9abbd8f; top_timing_3 the shift-mode SDC of commit 2515ef1; top_signoff_4
(the same layout) the sign-off configuration and views of commit f6035a9, top_timing_4 those of commit 8d2fc65. In the
rebuild, top_place_9 and top_cts_10 used the flow of commit e167376 and top_route_16 that of commit 7dbb1ae (its
detailed routing too, resumed from the saved global routes); the stopped runs between them the commits in between.
top_rc_1 and top_skew_1 are timing sessions on the databases named with them; top_eco_6 ran the flow of commit 5cd9f09,
top_eco_7 that of 4bd2122 and top_eco_8 that of 6b0dc7b; top_antenna_strict_1 is a stricter copy of the kit's antenna
deck on the GDS of top_eco_5 (run record top_closure). top_t1_1 is `signoff run signoff/tfb_top.toml --only
design,bench,mutants,coverage` on the RTL with lane selects, which also passed the bench. CI (`bash .ci/run` on a clean
clone with an empty home) passed on commit 74ddc3d in 11 minutes, beside the top's global routing on 8 threads; the
commit after it changes only this sentence.

## Building and testing

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command, which judges every level (only `SIGNOFF PASS` is signed off)
- OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout
- the IHP SG13G2 PDK at `$PDK_ROOT` (`/opt/pdk`)
- Python 3 with pytest, and rumur for `make model`

The test command, which CI runs through `bash .ci/run`, is

    make ci

It runs `signoff run signoff/tfb_top.toml --only lock,design,bench,mutants,coverage`, the partition flow through global
placement with its own checks, `signoff run --early` at both levels, the reference model's tests and the placed-design
check. Other targets:

| target | what it does |
|---|---|
| `make tfb_link-place`, `make top-place` | a level through placement (each stage is stamped by the content of its inputs) |
| `make tfb_link-final`, `make top-final` | a level through routing to GDS |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, and the own checks |
| `make model`, `make model-faults` | the Murphi models of the page protocol and the buffer pipeline, and their planted faults |
| `make scan-flush`, `make xprop` | scan shift through every chain, four-state reset simulation |
| `make sta-checks` | Gray-bus report, flat timing, clock report, link-input check, EM check |

`build/` holds every generated file; it may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for the SRAM, clock gate, clock mux and synchronizers |
| `tb/` | the self-checking testbench `tfb_tb` and its twelve runs |
| `model/` | Python reference model and Murphi models |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists open items |
| `sdc/` | constraints by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library, per-level setup, floorplan, power, clock and ECO scripts, scan insertion |
| `scripts/` | own checks |
| `doc/` | specification, interface, integration notes, budgets, models, test plan, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | model tests and test inputs (`tests/cases/`) |
