# Annatto-TFB

Annatto-TFB is the timeframe builder of a continuous-readout detector concentrator, in IHP SG13G2 at a 115.2 MHz
core clock. Four link partitions (`tfb_link`, one hardened block placed four times) receive 64b/66b blocks on their
recovered clocks, check and descramble them, cross into core_clk and write each heartbeat frame as 256-byte pages into
a 48 KB page buffer of 12 SRAMs at the top (`tfb_top`). When every enabled link has closed the same orbit, the merger
sends a timeframe header and each link's pages, in link order, on a 256-bit output stream. An AXI4-Lite slave holds
the control and status registers.

![Placed top level](runs/top_floorplan.png)

The picture is the placed top on the widened floorplan (run `top_place_6`): the four partitions along the south edge,
the control band above them, the three SRAM rows (G0, G1 mirrored, G2) with their gaps, and the output band at the
north edge.

## Status

**Not signed off.** The partition `tfb_link` gives SIGNOFF PASS. The top `tfb_top` is placed and has its clock tree,
but it is not routed yet, so the design as a whole is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | `signoff run signoff/tfb_link.toml` (run record tfb_link_signoff) |
| partition setup / hold, both modes, slow, typical, fast | >= 0 ns | +0.007 / +0.083 ns | same |
| partition DRC, LVS, antennas, routing | clean | clean | same |
| partition IR drop | 1.0% | 0.046% (all Metal5 pins fed: a lower bound) | same |
| rx_clk skew / insertion from the partition pin | 0.5 / 2.7 ns | 0.251 / 1.312 ns (slow) | `make clock-report` on the signed-off partition with its parasitics (Own checks: timing and power grid) |
| Gray pointer buses, delay / bit spread | 4.0 / 1.0 ns | 0.751 / 0.222 ns (slow), 0.300 / 0.039 ns (fast) | `make gray-report` on the signed-off partition with its extracted parasitics (excerpt in runs/tfb_link_gray_report.txt) |
| link inputs against rx_clk at the pin, setup / hold slack (R7) | >= 0 with 4.5 ns in, 1.0 ns hold | +4.973 / +0.687 ns (slow), +5.122 / +0.848 ns (fast) | `make link-inputs`, flat, on the signed-off partition with its parasitics and the top's clock-tree database |
| words lost with ready high, 40,000 core cycles | 0 | 0 | bench `+test=workload` (figure bench_words_lost) |
| output burst rate inside a timeframe | 100% | 100% | bench `+test=workload` (figure bench_out_burst_rate_pct) |
| partition cells as placed (R6) | about 17,000 | 17,135 at FIFO_DEPTH 10 (19,310 after clock tree and routing) | run records fifo_depth and tfb_link_signoff |
| partition utilization | 62% | 65.1% in the 840.96 x 790.02 um outline | tfb_link_signoff |
| top's own cells as placed | 15,000 planned (26,000 with ties) | 59,738 (12,441 ties) | `top_place_5` (run record top_place) |
| top placed setup, slow corner | within 5% of the period (-0.43 ns) | -0.107 ns on the widened floorplan (-0.068 ns on the first) | `top_place_6` (`top_place_5`) |
| top after clock tree, setup / hold | >= 0 ns | -0.306 / 0.000 ns | `top_cts_3` (run record top_floorplan) |
| core_clk insertion / skew across levels | 5.1 / 0.8 ns | 5.071 ns at the top's registers (spread 0.782 ns) in `top_cts_3`; 1.016 ns skew across levels flat on `top_cts_2` | `top_cts_3`; `make clock-report` (fails on the skew) |
| channels between partitions | 30 um max | 29.76 um | `top_place_5` |
| top global route overflow | 0 | 0 placed (`top_route_4`); 169 to 197 gcells after the clock tree (`top_route_6`, `top_route_7`); 6,194 to 22,932 on the first floorplan | run records top_route, top_floorplan |
| top routed, DRC, LVS, IR drop (2.0%) | clean | not reached | |
| mutants caught at the top (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (survivors explained in the test plan, Mutant survivors) | `make ci` on commit 91e111d (`signoff run signoff/tfb_top.toml --only lock,design,bench,mutants`) |
| coverage, lines / branches | 90% | top 99.8% / 99.75%; partition 100% / 100% | `--only coverage`; tfb_link_signoff |


## Closed

- RTL of both levels at full size, with the reference model, the Murphi models and the self-checking testbench (12
  runs, about 13 s together), all passing. Every finding of the design review (R1 to R7), the six cases of the second
  review and the model's finding M1 are fixed in the specification and the RTL, each with the run that covers it
  (the design review table).
- The partition `tfb_link`: synthesis, floorplan, scan, clock tree, routing, GDS and views through `make`, and
  SIGNOFF PASS.
- Both levels synthesized and placed at full size with 12 SRAMs and 4 partitions; placed slow-corner timing within 5%
  of every period at both levels.
- CI (`make ci`, about 8 minutes here): the bench with mutants, the partition flow through placement with its
  checks, `signoff run --early` at both levels, the model tests and the placed-design check.
- Own checks, each shown to fail on a planted fault: scan shift (all 8 chains of the signed-off partition, and all 48
  chains of the placed top with the partitions' netlists), four-state reset simulation, Gray-bus report, flat timing,
  clock report, link-input check, EM check.

## Open

- The top is not routed. On the first floorplan global routing overflowed in the G0 and G1 macro rows, whose 72 um
  gaps held fewer tracks than the 1,007 nets that cross them (run record top_route, review finding F1). The die is
  now 3,708.96 x 2,048.76 um with 130 um gaps and no rows in them, and the placed top routes globally without
  overflow; after the clock tree 169 to 197 gcells still overflow in one strip of the control band (run record
  top_floorplan). Detailed routing has not been run.
- So the top has no GDS and no full `signoff run`; signoff/pending lists each of its checks with that reason. Flat
  timing, the clock report across levels and the EM check wait for the routed top.
- After the clock tree the top misses setup by 0.306 ns (`scan_in[18]` into `u_link2`, an input buffer 2 mm from its
  west-edge port), and the 0.8 ns core_clk skew across levels (1.016 ns flat on the earlier tree).
- Shift-mode timing at the top needs partition views that carry the shift arcs (a timing view per mode).
- The top holds 59,738 cells against the 26,000 planned with ties; the specification's cell budget is to be revised
  with the routed figures.
- The four-state check runs the RTL flattened by Yosys; on the mapped netlist gate-level X pessimism leaves outputs
  unknown (Own checks: scan flush and four-state simulation).
- RTL freeze is not declared, because the routed top may still call for RTL changes. From the placed cell area of the
  partition (376,109 um2, run tfb_link_signoff, place stage), 62% utilization gives a core of 606,627 um2, which with
  the 831.36 um core width is an outline of 840.96 x 737.10 um (619,870 um2).

The figures come from commit 6f9740f and the runs named in each row (records in `runs/`). The partition's sign-off,
the bench, coverage and mutants ran on that commit's RTL. The top's placement and clock-tree runs used the top RTL of
commit 0ffee59, whose synthesized logic is the same as now (later changes removed only assertions and one unused
signal), with the views of a routed partition from before the packer change of a06b390.

## Building and testing

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command, which judges every level (only `SIGNOFF PASS` is signed off)
- OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout
- the IHP SG13G2 PDK at `$PDK_ROOT` (`/opt/pdk`)
- Python 3 with pytest, and rumur for `make model`

The test command, which CI runs through `bash .ci/run`, is

    make ci

It runs `signoff run signoff/tfb_top.toml --only lock,design,bench,mutants`, the partition flow through global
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
