# Annatto-TFB

Annatto-TFB is the timeframe builder of a continuous-readout detector concentrator, in IHP SG13G2 at a 115.2 MHz
core clock. Four link partitions (`tfb_link`, one hardened block placed four times) receive 64b/66b blocks on their
recovered clocks, check and descramble them, cross into core_clk and write each heartbeat frame as 256-byte pages into
a 48 KB page buffer of 12 SRAMs at the top (`tfb_top`). When every enabled link has closed the same orbit, the merger
sends a timeframe header and each link's pages, in link order, on a 256-bit output stream. An AXI4-Lite slave holds
the control and status registers.

![Routed top level](doc/images/tfb_top.png)

The picture is the routed top after its timing ECO and antenna rounds (run `top_eco_9`), drawn from its GDS by
scripts/layout_picture.py: the four partitions along the south edge, the control band above them, the three SRAM
rows (G0, G1 mirrored, G2) with their gaps, and the output band at the north edge.

## Status

**Not signed off.** The top `tfb_top` is built from the RTL of the second RTL freeze (commit 6d95fcf) through
routing, a timing ECO on its routed database, antenna rounds, fill and GDS (runs `top_place_10` to `top_eco_9`). Its
latest `signoff run` (`top_signoff_5`, every check but DRC, whose decks take about 3.6 h and were not run on this
build) passes 23 checks, LVS, routing, antenna, clocks, IR, power, equivalence and gate-level simulation among
them. It fails on functional setup at the slow corner (-1.113 ns over 203 endpoints), on one hold endpoint at fast
(-0.006 ns), on 37 slew and 2 capacitance pins (electrical), on crossings between the top's registers and the
partitions' pins that the views for both modes brought in, and on `levels`, since the partition's last whole run
predated the read-path change, whose file its bench reads. The partition then passed a whole run again on this
RTL (`tfb_link_signoff_2`, SIGNOFF PASS). Antenna and clocks failed only on their pending rows, written for the
previous build, under which nothing failed any more; those rows are gone. Each miss of the top is listed in
signoff/pending. The design as a whole
is not signed off. RTL freeze is declared (below).

The picture and every top-level figure in the table come from this build unless the row says otherwise; the
previous build (`top_eco_5`, `top_signoff_4`, RTL of a06b390) is kept in the run record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | `signoff run signoff/tfb_link.toml` on the partition rebuilt from an empty build (run `tfb_link_rebuild`), and again with the RTL and configuration of this commit (run `tfb_link_signoff_2`) |
| partition setup / hold, both modes, slow, typical, fast | >= 0 ns | +0.055 / +0.085 ns | `tfb_link_signoff_2` |
| partition DRC, LVS, antennas, routing | clean | clean | same |
| rx_clk skew / insertion from the partition pin | 0.5 / 2.7 ns | 0.255 / 1.416 ns (slow, worst of the four) | `make clock-report`, flat, on the signed-off partition and the top of `top_signoff_5` (run `top_sta_2`) |
| Gray pointer buses, delay / bit spread | 4.0 / 1.0 ns | 0.753 / 0.220 ns (slow), 0.306 / 0.090 ns (fast) | `make gray-report` on `tfb_link_rebuild` with signoff's parasitics (excerpt in runs/tfb_link_gray_report.txt); passes again in `top_sta_3` |
| link inputs against rx_clk at the pin (R7) | >= 0 with 4.5 ns in, 1.0 ns hold | pass at slow and fast | `make link-inputs`, flat, on the routed partition and the routed top (run `top_sta_3`) |
| words lost with ready high, 40,000 core cycles | 0 | 0 | bench `+test=workload` (figure bench_words_lost) |
| output burst rate inside a timeframe | 100% | 100% | bench `+test=workload` (figure bench_out_burst_rate_pct) |
| partition cells as placed (R6) | about 17,000 | 17,292 at FIFO_DEPTH 10 (19,292 routed) | `tfb_link_rebuild` |
| partition utilization | 62% | 65.1% in the 840.96 x 790.02 um outline; 62% gives 840.96 x 752.22 um | `tfb_link_rebuild` (Specification, RTL freeze) |
| top's own cells as placed | 15,000 planned (26,000 with ties); revised to 60,000 as placed (Specification, Revised cell budget) | 59,715 (12,441 ties); 59,976 on the RTL of 6d95fcf (12,454 ties) | `top_place_7`; `top_place_10` |
| top placed setup, slow corner | within 5% of the period (-0.43 ns) | -0.717 ns with ideal clocks and estimates at sign-off's RC corners (free list, behind buf_1 fanout trees); 0.000 ns on the RTL of a06b390 | `top_place_10`; `top_place_7` |
| top global route overflow | 0 | 0 after 16 extra iterations | `top_route_17` |
| top setup / hold after repair on the global routes | >= 0 ns | -0.241 ns at slow (TNS -2.935 ns) / -0.057 ns at fast | `top_route_17` |
| top detailed routing violations | 0 | 0 after 28 passes and two antenna rounds; 0 after the ECO and after each of its three antenna rounds | `top_route_17`; `top_eco_9` |
| top setup / hold on the extraction of the routed top, sign-off's RC corners, before the ECO | >= 0 ns | -1.778 ns at slow (TNS -292.9 ns) / -0.119 ns at fast; shift hold -1.276 ns at slow | `top_eco_9` (its first reports) |
| top LVS, routing, grid, parasitics, antenna, checks on the final netlist | clean | clean; crossings fail (below) | `top_signoff_5` |
| top DRC | clean | not run on this build; clean on the GDS of `top_eco_5` (3 of 3 items; density not checked by signoff) | `top_signoff_4` |
| top setup / hold, signoff's extraction | >= 0 ns | func setup -1.113 ns at slow (203 endpoints, TNS -52.07 ns), +1.739 typical, +2.503 fast; hold +0.156 slow, +0.081 typical, -0.006 ns fast (1 endpoint); shift setup +24.33 ns, shift hold as func | `top_signoff_5` |
| top clock pins' slew at typical | 150 ps | 123 ps (worst) | `top_signoff_5` |
| top setup / hold, flat across both levels, both modes | >= 0 ns | func setup -1.193 ns at slow (TNS -112.2 ns); hold +0.112 ns at slow, -0.026 ns at fast (the scan data input of the sign-off miss, and out_data[188] at -0.006 ns); shift setup +23.92 ns, shift hold +0.112 ns at slow, -0.026 ns at fast | `make flat-timing` (run `top_sta_3`) |
| core_clk skew / insertion across both levels | 0.8 / 5.1 ns | 1.516 / 5.124 ns at slow; met at fast | `make clock-report` (run `top_sta_2`) |
| SRAM clock ahead of the registers | about 0.4 ns | 0.573 ns ahead of the flops' mean at slow | same |
| top electromigration against the LEF's DC limits | below 1 | 0.915; partition 0.143 | `make em-check` on the currents of `top_signoff_5` (run `top_sta_3`) |
| scan flush through every chain of the final netlists | every chain | 48 chains at the top with the partitions' 8 each, 786 shifts, 0 failed | `make scan-flush-tfb_top SCAN_STAGE=6_final` (run `top_scan_flush_2`) |
| channels between partitions | 30 um max | 29.76 um | `top_place_7` (same floorplan) |
| top static IR drop | 2.0% | 0.687% (8.2 mV) | `top_signoff_5` |
| top power on the bench's workload | | 176.6 mW (SRAMs 114.7 mW) | `top_signoff_5` |
| mutants caught at the top (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (survivors explained in the test plan, Mutant survivors) | `top_signoff_5` |
| coverage, lines / branches | 90% | top 99.81% / 99.75%; partition 100% / 100% | `top_signoff_5`; `tfb_link_rebuild` |

## Closed

- RTL of both levels at full size, with the reference model, the Murphi models and the self-checking testbench (12
  runs, about 13 s together), all passing. Every finding of the design review (R1 to R7, F1), the six cases of the
  second review and the model's finding M1 are fixed in the specification and the RTL, each with the run that covers
  it (the design review table). T1, the read-mux select found by the routed top's sign-off, is fixed in the RTL;
  on the top built from it the read mux is no longer the worst path at sign-off (`top_signoff_5`).
- RTL freeze, first at commit a06b390 and again at commit 6d95fcf with the read path's lane selects (design review
  T1), the last change to rtl/, which the read-mux setup miss of the routed top called for. The top's layout and
  sign-off figures in the table come from the new RTL; the partition's RTL is unchanged. From the placed cell area of
  the partition (384,384 um2, run tfb_link_rebuild, place stage), 62% utilization gives a core of 619,975 um2, 197
  rows over the 831.36 um core width, and an outline of 840.96 x 752.22 um (632,587 um2) for the die_area_um2 goal
  (Specification, RTL freeze). Coverage runs in CI from here on.
- The partition `tfb_link`: synthesis, floorplan, scan, clock tree, routing, GDS and views through `make`, and
  SIGNOFF PASS, rebuilt from an empty build.
- The top `tfb_top` through `make`: synthesis, floorplan (die 3,708.96 x 2,086.56 um), scan, clock tree, global
  routing without overflow, detailed routing, a timing ECO on the routed database with a shift-mode hold session,
  antenna rounds, fill and GDS with the partitions' and SRAMs' layouts (run record top_closure). On the build from
  the RTL of 6d95fcf, LVS, routing, grid, antenna, clocks (clock-pin slew 123 ps at typical against 150), placement,
  macros, parasitics, structure, equivalence, RTL match, gate-level simulation, power (176.6 mW), IR (0.687% against
  2.0%), SDC, constraints and exceptions pass (`top_signoff_5`); DRC passed on the previous build (`top_signoff_4`).
- The top's cell budget, revised from the build's counts (Specification, Revised cell budget).
- CI (`make ci`): the bench with mutants and coverage, the partition flow through placement with its checks,
  `signoff run --early` at both levels, the model tests and the placed-design check.
- Own checks, each shown to fail on a planted fault: scan shift, four-state reset simulation, Gray-bus report, flat
  timing, clock report, link-input check, EM check. Scan shift, the Gray-bus report, the link-input check and the
  EM check pass on the routed levels; flat timing and the clock report run there and fail as listed below.

## Open

- Top timing, functional mode. On sign-off's extraction setup misses by 1.113 ns at the slow corner over 203 endpoints
  (TNS -52.07 ns), and hold by 0.006 ns at fast on one scan data input (`top_signoff_5`); typical meets setup by 1.739
  ns. The worst path starts at `u_core.g_group[1].access_link[2]`, whose output drives 570 fF, into an SRAM lane's
  data-in register. Before the ECO the routed top missed by 1.778 ns, behind weak gates on long routes (the read
  path's lane select, the free list, the merger), and the ECO's repair read +0.152 ns on its own estimates
  (`top_eco_9`), which time the nets that it changes on placement until they are routed; how far each of the remaining
  paths moved with the ECO's routing has not been traced yet. A second ECO round on the routed database, reading its
  new extraction, is the next step. Flat timing of both netlists reads setup -1.193 ns at slow and hold -0.026 ns at
  fast, on the same scan data input (`top_sta_3`).
- Top timing, shift mode: setup and every output item pass at all corners, hold misses by 0.006 ns at fast on the same
  scan data input as the functional mode (`top_signoff_5`); flat timing meets shift hold by 0.112 ns at slow (-0.415
  ns on the previous build) and misses it by 0.026 ns at fast on that input (`top_sta_3`). The ECO now repairs
  shift-mode hold in a session of its own with the shift mode's SDC (`top_eco_9`: -1.276 ns at slow over 124 endpoints
  to +0.110 ns).
- Electrical: 37 pins over the slew limit at slow (worst 4.008 ns against 2.507), 9 at typical and 1 at fast (an
  SRAM data input), and 2 pins over capacitance (`access_link[2]` and `[1]` of group 1), in both modes
  (`top_signoff_5`).
- Crossings: with the partitions' timing views for both modes, sign-off counts the partitions' pins as a clock-mux
  domain of core_clk and scan_clk, and 10,500 crossings between them and the top's core_clk registers have no
  [[crossing]] entry in the functional mode (`top_signoff_5`; `top_signoff_4`, on views of the functional mode only,
  passed). Inside a partition the clock muxes select core_clk in this mode; whether to list these paths, and under
  which scheme, is open.
- Levels: in `top_signoff_5` the partition's whole run (`tfb_link_rebuild`) predated the read-path change T1, whose
  file the partition's bench reads, and `levels` failed. The partition's run was then repeated on this RTL and
  passed (`tfb_link_signoff_2`: SIGNOFF PASS, 28 checks, setup +0.055 ns, hold +0.085 ns), so the check is
  expected to pass at the top's next run; no top run has shown it yet.
- DRC of this build's GDS has not been run (about 3.6 h on the kit's decks); the last DRC pass is that of
  `top_signoff_4` on the previous build. runs/signoff.csv still holds the figures of `top_signoff_4`, so `record`
  is open until a whole run with `--record`.
- Top clock tree across both levels: core_clk reaches the top's flops at 3.547 to 4.853 ns and the partitions' flops
  at 3.873 to 4.305 ns at slow, the SRAMs at 3.337 to 3.673 ns; skew 1.516 ns and insertion 5.124 ns against 0.8 and
  5.1 ns (`top_sta_2`; met at fast).
- The placement of the new build misses setup by 0.717 ns at slow with ideal clocks, over the 5% placement target
  (`top_place_10`).
- The four-state check runs the RTL flattened by Yosys; on the mapped netlist gate-level X pessimism leaves outputs
  unknown (Own checks: scan flush and four-state simulation).

The figures come from the runs named in each row (records in `runs/`). The top's runs `top_place_10` to
`top_signoff_5` are one build from the RTL of commit 6d95fcf: placement and clock tree with the flow of commit
9e6a465, global and detailed routing (`top_route_17`) with the same stages, and the ECO, antenna, final and GDS stages
(`top_eco_9`) with the flow of commit d18b135, which adds the ECO's shift-mode session and clock-pin buffers (the
trials `top_shift_1`, `top_shift_2`, `top_clock_slew_1` and `top_clock_slew_2` ran that ECO code on older databases).
`top_signoff_5` is `signoff run signoff/tfb_top.toml` with every check but DRC on that build, with this commit's
signoff/tfb_top.toml (signoff/pending was rewritten after the run); `top_scan_flush_2`, `top_sta_2` and `top_sta_3`
are the own checks on its netlists, parasitics and currents, with the scripts of this commit; `tfb_link_signoff_2` is
the partition's whole run with the RTL and configuration of this commit, on its layout of `tfb_link_rebuild`. Its
other figures come from `tfb_link_rebuild` (flow of commit 981ecba, whose later changes leave the partition's stages
unchanged); `top_place_7` and `top_signoff_4` belong to the previous build on the RTL of a06b390 (run record
top_closure).

CI (`bash .ci/run` on a clean clone with an empty home) passed on commit 267a4fc in 11 minutes with the machine
otherwise idle, and on commit d18b135 in 15 minutes beside the top's detailed routing on 8 threads; the commit after
267a4fc changes only this sentence.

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
