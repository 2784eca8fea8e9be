# Annatto-TFB

Annatto-TFB is the timeframe builder of a continuous-readout detector concentrator, in IHP SG13G2 at a 115.2 MHz
core clock. Four link partitions (`tfb_link`, one hardened block placed four times) receive 64b/66b blocks on their
recovered clocks, check and descramble them, cross into core_clk and write each heartbeat frame as 256-byte pages into
a 48 KB page buffer of 12 SRAMs at the top (`tfb_top`). When every enabled link has closed the same orbit, the merger
sends a timeframe header and each link's pages, in link order, on a 256-bit output stream. An AXI4-Lite slave holds
the control and status registers.

![Routed top level](doc/images/tfb_top.png)

The picture is the placement of the routed top after its two timing ECO rounds and their antenna rounds (run
`top_eco_10`), drawn from its GDS by scripts/layout_picture.py. The four partitions (framed) stand along the south
edge with the control band above them, then come the three SRAM rows in orange (G0, G1 mirrored, G2) with their gaps,
and the output band at the north edge. Registers are dark blue, buffers and inverters green and other logic light
blue. Wires and the power grid are left out.

## Status

**Not signed off.** The top `tfb_top` is built from the RTL of the second RTL freeze (commit 6d95fcf) through routing,
two timing ECO rounds on its routed database, each with its antenna rounds, fill and GDS (runs `top_place_10` to
`top_eco_10`). Its whole `signoff run` with every check, DRC among them (`top_signoff_6`), ends SIGNOFF OPEN: functional
setup at the slow corner (-0.991 ns over 163 endpoints) and electrical (26 slew and 2 capacitance pins at slow) miss,
and both are on the pending list (signoff/pending). Every other check passes, LVS, DRC, routing, antenna, crossings,
levels, clocks, IR, power, equivalence, gate-level simulation, mutants and coverage among them. The partition `tfb_link`
passed its whole run on this RTL (`tfb_link_signoff_2`, SIGNOFF PASS). The design as a whole is not signed off. RTL
freeze is declared (below).

Both misses were traced after the run. All 163 setup endpoints start at one partition output, `u_link3/wr_last`: inside
the partition its output buffer, a buf_1, drives 0.2 pF of route, since the partition's placement leaves 299 of its 304
output buffers more than 100 um from their pins, and at the top the route from that pin runs about 500 um for pins 60 to
80 um apart. With the partition's output buffers at drive 8 (trial `link_trial_1`), the same top layout meets setup at
slow by 0.022 ns on its sign-off parasitics, with one hold miss at a partition scan input for the top's ECO to repair.
23 of the 26 slew misses at slow are SRAM data inputs of group 1 at the end of long routes; a buffer beside each SRAM
input over 0.5 ns, tried in a third ECO round (`top_eco_trial_1`), left 3 pins over the limit at slow on the flow's
extraction. Neither step is in the flow yet (Open).

The picture and every top-level figure in the table come from this build unless the row says otherwise; the
previous build (`top_eco_5`, `top_signoff_4`, RTL of a06b390) is kept in the run record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | `signoff run signoff/tfb_link.toml` on the partition rebuilt from an empty build (run `tfb_link_rebuild`), and again with the RTL and configuration of this commit (run `tfb_link_signoff_2`) |
| partition setup / hold, both modes, slow, typical, fast | >= 0 ns | +0.055 / +0.085 ns | `tfb_link_signoff_2` |
| partition DRC, LVS, antennas, routing | clean | clean | same |
| rx_clk skew / insertion from the partition pin | 0.5 / 2.7 ns | 0.255 / 1.416 ns (slow, worst of the four) | `make clock-report`, flat, on the signed-off partition and the top of `top_signoff_6` (run `top_sta_4`) |
| Gray pointer buses, delay / bit spread, every bus of u_link0 to u_link3 | 4.0 / 1.0 ns | 0.753 / 0.219 ns (slow), 0.306 / 0.089 ns (fast) | `make gray-report`, flat, on the netlists and sign-off parasitics of `tfb_link_signoff_2` and `top_signoff_6` (run `top_gray_1`, excerpt in runs/top_gray_report.txt) |
| FIFO read data to its core_clk capture | 8.68 ns | 1.615 ns (slow), 0.598 ns (fast) | same run |
| link inputs against rx_clk at the pin (R7) | >= 0 with 4.5 ns in, 1.0 ns hold | pass at slow and fast | `make link-inputs`, flat, on the routed partition and the routed top (run `top_sta_4`) |
| words lost with ready high, 40,000 core cycles | 0 | 0 | bench `+test=workload` (figure bench_words_lost) |
| output burst rate inside a timeframe | 100% | 100% | bench `+test=workload` (figure bench_out_burst_rate_pct) |
| drops of whole links with ready stalled | clean | 24 overflowed links in two 20 us stalls, none of their words sent, every other frame whole, 188 pages free after | bench `+test=workload`, its stall part (Test plan, Drop checks) |
| partition cells as placed (R6) | about 17,000 | 17,292 at FIFO_DEPTH 10 (19,292 routed) | `tfb_link_rebuild` |
| partition utilization | 62% | 65.1% in the 840.96 x 790.02 um outline; 62% gives 840.96 x 752.22 um | `tfb_link_rebuild` (Specification, RTL freeze) |
| top's own cells as placed | 15,000 planned (26,000 with ties); revised to 60,000 as placed (Specification, Revised cell budget) | 59,715 (12,441 ties); 59,976 on the RTL of 6d95fcf (12,454 ties) | `top_place_7`; `top_place_10` |
| top placed setup, slow corner | within 5% of the period (-0.43 ns) | -0.717 ns with ideal clocks and estimates at sign-off's RC corners (free list, behind buf_1 fanout trees); 0.000 ns on the RTL of a06b390 | `top_place_10`; `top_place_7` |
| top global route overflow | 0 | 0 after 16 extra iterations | `top_route_17` |
| top setup / hold after repair on the global routes | >= 0 ns | -0.241 ns at slow (TNS -2.935 ns) / -0.057 ns at fast | `top_route_17` |
| top detailed routing violations | 0 | 0 after 28 passes and two antenna rounds; 0 after each ECO round and after each of its antenna rounds | `top_route_17`; `top_eco_9`, `top_eco_10` |
| top setup / hold on the extraction of the routed top, sign-off's RC corners, before each ECO round | >= 0 ns | first round -1.778 ns at slow (TNS -292.9 ns) / -0.119 ns at fast, shift hold -1.276 ns at slow; second round -1.193 ns at slow (TNS -83.23 ns) / -0.046 ns at fast, shift hold -0.026 ns at fast | `top_eco_9`, `top_eco_10` (their first reports) |
| top LVS, routing, grid, parasitics, antenna, crossings, checks on the final netlist | clean | clean | `top_signoff_6` |
| top DRC | clean | clean: 862 rules of the kit's decks, 0 markers (density not checked by signoff) | `top_signoff_6` |
| top setup / hold, signoff's extraction | >= 0 ns | func setup -0.991 ns at slow (163 endpoints, all from `u_link3/wr_last`, TNS -93.11 ns), +1.740 typical, +2.505 fast; hold +0.179 slow, +0.117 typical, +0.053 fast; shift setup +24.32 ns, shift hold +0.074 ns at fast | `top_signoff_6` |
| top clock pins' slew at typical | 150 ps | 106 ps (worst) | `top_signoff_6` |
| top setup / hold, flat across both levels, both modes | >= 0 ns | func setup -1.336 ns at slow (TNS -153.8 ns); hold +0.138 ns at slow, +0.023 ns at fast; shift setup +23.91 ns, shift hold +0.138 ns at slow, +0.039 ns at fast | `make flat-timing` (run `top_sta_4`) |
| core_clk skew / insertion across both levels | 0.8 / 5.1 ns | 1.519 / 5.127 ns at slow; 0.695 / 2.160 ns at fast | `make clock-report` (run `top_sta_4`) |
| SRAM clock ahead of the registers | about 0.4 ns | 0.577 ns ahead of the flops' mean at slow | same |
| top electromigration against the LEF's DC limits | below 1 | 0.916; partition 0.143 | `make em-check` on the currents of `top_signoff_6` (run `top_sta_4`) |
| scan flush through every chain of the final netlists | every chain | 48 chains at the top with the partitions' 8 each, 786 shifts, 0 failed | `make scan-flush-tfb_top SCAN_STAGE=6_final` (run `top_scan_flush_3`) |
| channels between partitions | 30 um max | 29.76 um | `top_place_7` (same floorplan) |
| top static IR drop | 2.0% | 0.687% (8.2 mV) | `top_signoff_6` |
| top power on the bench's workload | | 176.7 mW (SRAMs 114.7 mW) | `top_signoff_6` |
| mutants caught at the top (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (survivors explained in the test plan, Mutant survivors) | `top_signoff_6` |
| coverage, lines / branches | 90% | top 99.81% / 99.75%; partition 100% / 100% | `top_signoff_6`; `tfb_link_rebuild` |
| top setup / hold with the partition's output buffers at drive 8 (trial, not in the flow) | >= 0 ns | setup +0.022 ns at slow; hold -0.133 ns at fast at one partition scan input | own STA of the database and parasitics of `top_signoff_6` with the views of `link_trial_1` |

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
  routing without overflow, detailed routing, two timing ECO rounds on the routed database, each with a shift-mode
  hold session and its own antenna rounds, fill and GDS with the partitions' and SRAMs' layouts (run record
  top_closure). On the build from the RTL of 6d95fcf the whole `signoff run` (`top_signoff_6`) passes DRC, LVS,
  routing, grid, antenna, crossings, levels, clocks (clock-pin slew 106 ps at typical against 150), placement, macros,
  parasitics, corners, structure, equivalence, RTL match, gate-level simulation, bench, mutants, coverage, power
  (176.7 mW), IR (0.687% against 2.0%), SDC, constraints, exceptions and goals; slack and electrical miss and are on
  the pending list, so the verdict is SIGNOFF OPEN, and its figures are recorded in runs/signoff.csv.
- `signoff run` has completed whole at both levels, in every mode (`func`, `shift`) at the slow, typical and fast
  corners (`tfb_link_signoff_2`, `top_signoff_6`), with each miss of the top listed in signoff/pending.
- The top's cell budget, revised from the build's counts (Specification, Revised cell budget).
- CI (`make ci`): the bench with mutants and coverage, the partition flow through placement with its checks,
  `signoff run --early` at both levels, the model tests and the placed-design check.
- Own checks, each shown to fail on a planted fault: scan shift, four-state reset simulation, Gray-bus report, flat
  timing, clock report, link-input check, EM check. Scan shift, the Gray-bus report, the link-input check and the
  EM check pass on the routed levels; flat timing and the clock report run there and fail as listed below.

## Open

- Top timing, functional mode: setup misses by 0.991 ns at the slow corner over 163 endpoints (TNS -93.11 ns), all of
  them from `u_link3/wr_last` into the descriptor queue of link 3 (`top_signoff_6`); flat timing of both netlists
  reads -1.336 ns (`top_sta_4`). Hold and every other corner and mode pass. Inside the partition the output buffer of
  `wr_last`, a buf_1, drives 0.2 pF of route; the partition's placement leaves 299 of its 304 output buffers more
  than 100 um from their pins, although the budgets assume flops and buffers near the north pins (Partition budgets
  and timing exceptions). At the top the route from that pin runs about 500 um above the partition for pins 60 to
  80 um apart, and a buffer beside the pin did not help, since the route to it came out as
  long (`top_eco_trial_1`). Next step: the partition's output buffers at drive 8 in its flow. On this top layout,
  timed with the views of such a partition (`link_trial_1`), setup meets at slow by 0.022 ns and hold misses at one
  partition scan input by 0.133 ns at fast, for the top's ECO to repair; since the top is synthesized from the
  partition's views, the top is then built again from synthesis.
- Electrical: 26 pins over the slew limit at slow, 23 of them SRAM data inputs of group 1 (worst `A_DIN[34]` of lane 0,
  0.851 ns against 0.595; own count on sign-off's database and slow SPEF), 4 at typical and 2 at fast (the same SRAM
  inputs), and 2 fanout buffers over capacitance (655.8 fF against 600, 347.8 fF against 300), in both modes
  (`top_signoff_6`). A buffer beside each SRAM input over 0.5 ns of slew at slow, tried in a third ECO round
  (`top_eco_trial_1`), left 3 pins over at slow on the flow's extraction; it is not in the flow yet.
- Top clock tree across both levels: core_clk reaches the top's flops at 3.544 to 4.855 ns and the partitions' flops
  at 3.875 to 4.303 ns at slow, the SRAMs at 3.336 to 3.668 ns; skew 1.519 ns and insertion 5.127 ns against 0.8 and
  5.1 ns (`top_sta_4`; met at fast with 0.695 and 2.160 ns). Sign-off's clocks check, which counts the top's own
  registers, passes.
- The placement of this build misses setup by 0.717 ns at slow with ideal clocks, over the 5% placement target
  (`top_place_10`).
- Crossings between the top's registers and the partitions' pins are listed under scheme `other` for the functional
  mode (signoff/tfb_top.toml), since one view serves both modes and its pins carry `scan_clk` arcs; sign-off takes
  them on their reason and does not verify them.
- The four-state check runs the RTL flattened by Yosys; on the mapped netlist gate-level X pessimism leaves outputs
  unknown (Own checks: scan flush and four-state simulation).

The figures come from the runs named in each row (records in `runs/`). The top's runs `top_place_10` to `top_signoff_6`
are one build from the RTL of commit 6d95fcf: placement and clock tree with the flow of commit 9e6a465, global and
detailed routing (`top_route_17`) with the same stages, the first ECO round with its antenna, final and GDS stages
(`top_eco_9`) with the flow of commit d18b135, and the second ECO round with its antenna rounds and the final and GDS
stages again (`top_eco_10`) with the flow of commit 433dda0, whose ECO stages for the first round behave as before
(their stamps were refreshed, not their results). `top_signoff_5` is sign-off without DRC on the first round's layout;
`top_crossings_1` is `signoff run --only crossings,levels` on that layout with the configuration of commit e8b6fd5.
`top_signoff_6` is the whole `signoff run signoff/tfb_top.toml -j 8 --record` on the second round's layout with the
configuration of commit 433dda0 (signoff/pending's text was rewritten after the run, its rows unchanged);
`top_scan_flush_3` and `top_sta_4` are the own checks on its netlists, parasitics and currents, with the scripts of this
commit. `top_eco_trial_1`, `link_trial_1` and `link_trial_1_top` are trials in build folders of their own, with scripts
that are not in the flow (run record top_closure). `tfb_link_signoff_2` is the partition's whole run with the RTL and
partition configuration of this commit (unchanged since), on its layout of `tfb_link_rebuild`; the partition's other
figures come from `tfb_link_rebuild` (flow of commit 981ecba, whose later changes leave the partition's stages
unchanged); `top_place_7` and `top_signoff_4` belong to the previous build on the RTL of a06b390 (run record
top_closure).

CI (`bash .ci/run` on a clean clone with an empty home) passed on commit 86f139f in 10 minutes with the machine
otherwise idle, and on commit 0393b36 in 13 minutes beside the top's sign-off run; the commit after 86f139f changes
only this sentence.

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
| `make handoff` | views, netlists, SPEF, SDC and reports of both levels for chip integration, in `build/handoff` |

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
