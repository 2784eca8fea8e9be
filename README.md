# Annatto-TFB

Annatto-TFB is the timeframe builder of a continuous-readout detector concentrator, in IHP SG13G2 at a 115.2 MHz
core clock. Four link partitions (`tfb_link`, one hardened block placed four times) receive 64b/66b blocks on their
recovered clocks, check and descramble them, cross into core_clk and write each heartbeat frame as 256-byte pages into
a 48 KB page buffer of 12 SRAMs at the top (`tfb_top`). When every enabled link has closed the same orbit, the merger
sends a timeframe header and each link's pages, in link order, on a 256-bit output stream. An AXI4-Lite slave holds
the control and status registers.

![Routed top level](doc/images/tfb_top.png)

The picture is the routed top of run `top_route_10`, drawn from its GDS by scripts/layout_picture.py: the four
partitions along the south edge, the control band above them, the three SRAM rows (G0, G1 mirrored, G2) with their
gaps, and the output band at the north edge.

## Status

**Not signed off.** The partition `tfb_link` gives SIGNOFF PASS. The top `tfb_top` is routed in detail with its GDS,
and its first whole `signoff run` passes DRC, LVS, grid, routing and the levels check but fails on timing, clock and
electrical checks and on the checks that read its netlist (signoff/pending), so the design as a whole is not signed
off. RTL freeze is declared (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | `signoff run signoff/tfb_link.toml` on the partition rebuilt from an empty build (run `tfb_link_rebuild`) |
| partition setup / hold, both modes, slow, typical, fast | >= 0 ns | +0.055 / +0.085 ns | same |
| partition DRC, LVS, antennas, routing | clean | clean | same |
| rx_clk skew / insertion from the partition pin | 0.5 / 2.7 ns | 0.251 / 1.312 ns (slow) | `make clock-report` on the signed-off partition of run tfb_link_signoff (Own checks: timing and power grid) |
| Gray pointer buses, delay / bit spread | 4.0 / 1.0 ns | 0.753 / 0.220 ns (slow), 0.306 / 0.090 ns (fast) | `make gray-report` on `tfb_link_rebuild` with signoff's parasitics (excerpt in runs/tfb_link_gray_report.txt) |
| link inputs against rx_clk at the pin, setup / hold slack (R7) | >= 0 with 4.5 ns in, 1.0 ns hold | +4.973 / +0.687 ns (slow), +5.122 / +0.848 ns (fast) | `make link-inputs`, flat, on the partition of tfb_link_signoff and the top's clock-tree database of top_cts_3 |
| words lost with ready high, 40,000 core cycles | 0 | 0 | bench `+test=workload` (figure bench_words_lost) |
| output burst rate inside a timeframe | 100% | 100% | bench `+test=workload` (figure bench_out_burst_rate_pct) |
| partition cells as placed (R6) | about 17,000 | 17,292 at FIFO_DEPTH 10 (19,292 routed) | `tfb_link_rebuild` |
| partition utilization | 62% | 65.1% in the 840.96 x 790.02 um outline; 62% gives 840.96 x 752.22 um | `tfb_link_rebuild` (Specification, RTL freeze) |
| top's own cells as placed | 15,000 planned (26,000 with ties) | 59,715 (12,441 ties) | `top_place_7` |
| top placed setup, slow corner | within 5% of the period (-0.43 ns) | 0.000 ns | `top_place_7` |
| top after clock tree, setup / hold (placement parasitics) | >= 0 ns | +0.111 / +0.019 ns | `top_cts_4` (run record top_closure) |
| top global route overflow | 0 | 0 after the clock tree | `top_route_8`, `top_route_9` |
| top detailed routing violations | 0 | 0 (after two antenna rounds) | `top_route_10` |
| top DRC, LVS, grid, levels | clean | clean | `top_signoff_1` |
| top setup / hold, slow corner, signoff's extraction | >= 0 ns | -4.704 / -0.849 ns before the timing ECO | `signoff run` on `top_route_10` (run `top_signoff_1`) |
| core_clk insertion / skew at the top's registers | 5.1 / 0.8 ns | 5.519 / 2.343 ns (slow, flow extraction, before the ECO) | `top_route_10` |
| channels between partitions | 30 um max | 29.76 um | `top_place_7` |
| mutants caught at the top (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (survivors explained in the test plan, Mutant survivors) | `signoff run signoff/tfb_top.toml --only lock,design,bench,mutants` |
| coverage, lines / branches | 90% | top 99.81% / 99.76%; partition 100% / 100% | `signoff run signoff/tfb_top.toml --only coverage`; `tfb_link_rebuild` |

## Closed

- RTL of both levels at full size, with the reference model, the Murphi models and the self-checking testbench (12
  runs, about 13 s together), all passing. Every finding of the design review (R1 to R7, F1), the six cases of the
  second review and the model's finding M1 are fixed in the specification and the RTL, each with the run that covers
  it (the design review table).
- RTL freeze at commit a06b390, the last change to rtl/. From the placed cell area of the partition (384,384 um2,
  run tfb_link_rebuild, place stage), 62% utilization gives a core of 619,975 um2, 197 rows over the 831.36 um core
  width, and an outline of 840.96 x 752.22 um (632,587 um2) for the die_area_um2 goal (Specification, RTL freeze).
  Coverage runs in CI from here on.
- The partition `tfb_link`: synthesis, floorplan, scan, clock tree, routing, GDS and views through `make`, and
  SIGNOFF PASS, rebuilt from an empty build.
- The top `tfb_top` through `make`: synthesis, floorplan (die 3,708.96 x 2,086.56 um), scan, clock tree, global
  routing without overflow, detailed routing without violations, antenna repair, fill and GDS with the partitions'
  and SRAMs' layouts (run record top_closure).
- CI (`make ci`): the bench with mutants and coverage, the partition flow through placement with its checks,
  `signoff run --early` at both levels, the model tests and the placed-design check.
- Own checks, each shown to fail on a planted fault: scan shift, four-state reset simulation, Gray-bus report, flat
  timing, clock report, link-input check, EM check. Scan shift, four-state simulation and the Gray-bus report pass
  on the rebuilt partition.

## Open

- Top timing. On signoff's extraction of `top_route_10` setup misses by 4.704 ns at the slow corner (1,365
  endpoints, AOI gates of the read mux that drive up to 0.4 pF into the transport registers) and hold by 0.849 ns
  (123 endpoints, scan paths between output FIFO entries on clock branches far apart). Slew repair had not run after
  the second global routing. The timing ECO (`make top-eco`, run record top_closure) repairs on the extracted
  parasitics of the routed database (setup -1.030 ns, hold +0.050 ns on its own estimates) and routes the changed
  nets again. Its first run stopped in detailed routing on nets whose wires it had kept (DRT-0206), its second routed
  without violations and then failed in antenna repair (GRT-0183). With a fix for each, the third run routed without
  violations through both antenna rounds and then failed its supply check (PSM-0069 on VSS), because removing the
  via stacks beside the edge pins left VSS pieces in the margin unconnected (top_eco_3). A database after the ECO and
  its sign-off run are still to come.
- Top clock tree. On extracted parasitics the core_clk registers spread from 3.176 to 5.519 ns at the slow corner,
  against 0.8 ns of skew and 5.1 ns of insertion. The gated branches to the output band are padded by the tree
  builder on placement parasitics and come out late. 311 clock pins miss the 150 ps slew at typical and 18 clock
  buffers drive more than 8 sinks. Trimming the tree on global-route parasitics halved part of the spread in a
  scratch run (run record top_closure) and is not in the flow yet.
- The run before the ECO also failed where the flow gave 780 buffers and their output nets the same name, which no
  netlist reader accepts (rtl, structure, crossings, equiv, gatesim, power, ir, parasitics). The ECO and its
  extraction rename these nets; the clock stage still gives the names.
- Shift-mode timing at the top reads the partitions' functional views, because signoff takes one Liberty per corner
  for a macro and not one per mode (a mode's vars do not reach [[macro]], tried on an early run). No check fails on
  it, but the partitions' shift arcs are not timed at the top there. The flat timing of the own checks times shift
  across both levels, and has not been run on the routed top yet.
- The top holds 59,715 cells against the 26,000 planned with ties; the specification's cell budget is to be revised.
- The four-state check runs the RTL flattened by Yosys; on the mapped netlist gate-level X pessimism leaves outputs
  unknown (Own checks: scan flush and four-state simulation).
- Flat timing, the clock report across levels and the EM check have not been run on the routed top.

The figures come from the runs named in each row (records in `runs/`), all on the RTL of commit a06b390. The
partition's runs used the flow as it stands at commit 981ecba, whose changes since 38b0274 leave the partition's
stages unchanged. The top's runs top_place_7 to top_route_10 used the flow of commit f836275, and top_signoff_1 the
sign-off configuration of commit 981ecba. Its DRC (10,327 s), levels and goals passed as well.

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
