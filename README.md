# Annatto-TFB

Annatto-TFB is the timeframe builder of a continuous-readout detector concentrator, in IHP SG13G2 at a 115.2 MHz
core clock. Four link partitions (`tfb_link`, one hardened block placed four times) receive 64b/66b blocks on their
recovered clocks, check and descramble them, cross into core_clk and write each heartbeat frame as 256-byte pages into
a 48 KB page buffer of 12 SRAMs at the top (`tfb_top`). When every enabled link has closed the same orbit, the merger
sends a timeframe header and each link's pages, in link order, on a 256-bit output stream. An AXI4-Lite slave holds
the control and status registers.

![Routed top level](doc/images/tfb_top.png)

The picture is the placement of the routed top of build 25 after its four timing ECO rounds and their antenna rounds
(run `top_final_25_r4`), drawn from its GDS by scripts/layout_picture.py (`make tfb_top-picture`). The four partitions
(framed) stand along the south edge with the control band above them, then come the three SRAM rows in orange (G0,
G1 mirrored, G2) with their gaps, and the output band at the north edge. Registers are dark blue, buffers and
inverters green and other logic light blue. Wires and the power grid are left out.

## Status

**Not signed off.** The partition `tfb_link` passes its whole `signoff run` with the die-area goal in the outline
that the RTL freeze set (840.96 x 752.22 um), built again from its sources on a new build machine
(`tfb_link_signoff_8`, SIGNOFF PASS, 29 checks, setup +0.268 ns, hold +0.031 ns, the figures of `tfb_link_signoff_7`).
On its last whole sign-off the top `tfb_top` missed on functional setup at slow only, by 0.085 ns on 1 of 22,191
endpoints:

- The top's layout is build 25 (port buffers of the east and west outputs at their pins) after five timing ECO
  rounds, each on the extraction of the round before, and their antenna rounds (`top_final_25_r5`). The first two
  rounds route every net again; the later three keep the wires of every net that they do not change, repair the
  long routes to far loads with repeaters, route again any net whose extraction is open, buffer input ports that
  meet logic, and read the SDC again once the extraction is loaded.
- Sign-off on that layout (`top_signoff_10`) ends SIGNOFF OPEN, not signed off: 29 checks pass, DRC (0 markers), LVS,
  electrical (slew, capacitance, fanout and port buffers, both modes, three corners), parasitics, IR and hold in
  every mode and corner among them. Functional setup misses by 0.085 ns at slow, from `page_tail` of link 2's
  descriptor queue into the free list's `release_page[20]`, and stays open on its pending row.
- Own checks on the same databases and sign-off's parasitics (`top_sta_7`): flat functional setup -0.194 ns at slow
  (the same paths, read with the kit's Liberty revision, see Open), shift hold -0.014 ns at fast from `rx_rst_n0`
  into `u_link0`'s reset synchronizer; core_clk skew 1.036 ns and insertion 5.192 ns at slow against 0.8 and 5.1 ns;
  Gray buses, link inputs, EM and the fast corner pass.

The top's setup and clock misses come from its core_clk tree. core_clk reaches the registers of the band above the
partitions (write ports, descriptor queues, group arbiters) up to 1.0 ns after those of the north band. Band 0's
clock splits find no free Metal5 track along the band, where the partitions' write data leave them, and detour up to
240 um north (run record top_closure, Clock balance on the routed tree). In this layout the core_clk mux also drives
the band trunks itself (0.706 ns at slow). The flow has since fixed this with a trunk buffer behind it, and it now
balances core_clk again on the extraction after the second ECO round (stage 5_5_clock). On build 27's routed top
that stage's trial took skew from 0.921 to 0.614 ns (`top_clock_balance_1`). Every miss is on the pending list
(signoff/pending). Figures are those of the runs named, recorded in runs/top_closure.rst and runs/runs.csv.

The miss of `top_signoff_10`, and the path that every ECO round of builds 25 and 27 left last, ran from a descriptor
queue's tail pointer through its 32:1 tail read mux and the rollback select across the die into the free list (7.6
to 8.5 ns of data path). From commit 821ee2c the descriptor queue keeps the tail page in a register of its own, and
bench, mutants and coverage pass on it (`top_function_2`). The top is being built again on that RTL (build 28, run
record top_closure), and has not yet been through sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, die-area goal met | `signoff run signoff/tfb_link.toml` on the partition built again for build 24 (`tfb_link_signoff_7`, as `tfb_link_signoff_5` and `_6`), and again on a new build machine (`tfb_link_signoff_8`) |
| partition outline and utilization | 62%, at most 632,590 um2 | 840.96 x 752.22 um (632,587 um2); 62.5% of the core placed | `tfb_link_signoff_5` (goals); `make check-placed` on `tfb_link_outline_2` |
| partition setup / hold, both modes, slow, typical, fast | >= 0 ns | +0.268 / +0.031 ns | `tfb_link_signoff_7` |
| partition DRC, LVS, antennas, routing, electrical | clean | clean | same |
| partition port band: buffer / flop from its pin | 25 / 100 um (own limits) | 18.7 / 73.5 um, 299 ports | `make check-placed` on `tfb_link_outline_2` |
| rx_clk skew / insertion from the partition pin | 0.5 / 2.7 ns | 0.176 / 1.349 ns (slow, worst of the four) | `make clock-report` on the top's final layout (`top_sta_7`) |
| Gray pointer buses, delay / bit spread, every bus of u_link0 to u_link3 | 4.0 / 1.0 ns | 0.801 / 0.166 ns (slow), 0.319 / 0.067 ns (fast) | `make gray-report`, flat, on both levels' sign-off netlists and parasitics (`top_sta_7`) |
| FIFO read data to its core_clk capture | 8.68 ns | 1.947 ns (slow), 0.708 ns (fast) | same run |
| link inputs against rx_clk at the pin (R7) | >= 0 with 4.5 ns in, 1.0 ns hold | pass at slow and fast | `make link-inputs` (`top_sta_7`) |
| words lost with ready high, 40,000 core cycles | 0 | 0 | bench `+test=workload`, full-rate part, four link clocks at -100, -30, +40 and +100 ppm (figure bench_words_lost, `top_function_1`; again in the bench of `top_signoff_9`) |
| output burst rate inside a timeframe | 100% | 100% | same (figure bench_out_burst_rate_pct) |
| drops of whole links with ready stalled | clean | 24 overflowed frames in two 20 us stalls, none of their words sent, every other frame whole, 188 pages free after | bench `+test=workload`, its stall part (Test plan) |
| top's own logic cells after synthesis | about 7,000 planned (Specification, Cells by unit) | 28,414 (28,979 before the C6 changes) | `top_synth_count`; `make unit-cells` (`top_units_2`) |
| top placed setup, slow corner, ideal clocks | within 5% of the period (-0.43 ns) | +0.009 ns | `top_place_25` |
| top global route overflow; detailed routing violations | 0; 0 | 0; 0 after every ECO round and its antenna rounds | `top_route_25`; `top_eco_15`, `top_eco_16`, `top_eco_19`, `top_eco_20`, `top_eco_25` |
| **top sign-off** | SIGNOFF PASS | **SIGNOFF OPEN**: 29 checks pass; slack open | `signoff run signoff/tfb_top.toml` on `top_final_25_r5` (`top_signoff_10`) |
| top setup / hold, sign-off's extraction, both modes, three corners | >= 0 ns | **setup -0.085 ns** at slow, 1 of 22,191 endpoints, `page_tail` of link 2 to the free list's `release_page[20]`; every other mode and corner meets; hold +0.073 ns, meets everywhere | `top_signoff_10` |
| top electrical (slew, capacitance, fanout, port buffers) | clean | clean in both modes at the three corners | `top_signoff_10` |
| top parasitics, LVS, DRC, routing, grid, antenna | clean | clean: DRC 0 markers (density not checked by sign-off), LVS 11 of 11, routing, grid, antenna, parasitics | `top_signoff_10` |
| top static IR drop | 2.0% | 0.62% (7.49 mV) | `top_signoff_10` |
| top power on the bench's workload | | 178.9 mW | `top_signoff_10` |
| mutants caught at the top (all, control) | 85%, 70% (locked) | 29 of 30, 18 of 20 | `top_function_1`, and `top_function_2` on the RTL with the tail page register; survivors listed in the test plan |
| mutants caught in the partition (all, control) | 85%, 70% | 27 of 30, 20 of 20 | `tfb_link_signoff_5` |
| coverage, lines / branches | 90% | top 99.81% / 99.75%; partition 100% / 100% | `top_function_1`, `top_function_2`; `tfb_link_signoff_5` |
| top setup / hold, flat across both levels | >= 0 ns | **-0.194 ns** at slow (TNS -0.372 ns); functional hold +0.028 ns at fast; shift hold **-0.014 ns** at fast (`rx_rst_n0` into `u_link0`) | `make flat-timing` on sign-off's netlists and parasitics of both levels (`top_sta_7`) |
| core_clk skew / insertion across both levels | 0.8 / 5.1 ns | **1.036** / **5.192** ns at slow; fast passes | `make clock-report` (`top_sta_7`) |
| top electromigration against the LEF's DC limits | below 1 | 0.771; partition 0.181 | `make em-check` (`top_sta_7`) |
| scan flush through every chain | every chain | 48 chains, 786 shifts, 0 failed | `make scan-flush-tfb_top SCAN_STAGE=6_final` (`top_scan_flush_4`) |
| channels between partitions | 30 um max | 29.76 um | floorplan of this build |

## Closed

- RTL of both levels at full size, with the reference model, the Murphi models and the self-checking testbench (12
  runs, about 16 s together), all passing. Every finding of the design review (R1 to R7, F1), the six cases of the
  second review, the model's finding M1 and T1 are fixed, each with the run that covers it (the design review table).
- The four-clock bench run of the requirements' second ask: `+test=workload` runs the four link clocks at -100,
  -30, +40 and +100 ppm with independent phases, loses no word with ready high over 42,365 core cycles, and then
  stalls ready twice for 20 us and asserts clean drops of whole links (Test plan). It runs on the RTL and, through
  the gate-level check, on the final netlists of both levels. `make bench-drop-fails` shows the drop checks failing
  on an RTL copy without the overflow rollback.
- The Gray-bus report of the first ask, flat in the top for every instance, bus and corner, on the final layout
  (`make gray-report`, `top_sta_7`), and its failing case.
- RTL freeze at commit 6d95fcf, and the cell-count changes of design review C6 (slot base and AXI slave, commit
  b52c7ae), with bench, mutants and coverage run again on them (`top_function_1`). The descriptor queue's tail page
  register (commit 821ee2c), which takes the rollback's 32:1 read mux off the path into the free list, with bench,
  mutants and coverage again (`top_function_2`: the same three survivors).
- The partition `tfb_link` in its 62% outline (design review C1) with its port band (C2): SIGNOFF PASS with the
  die-area goal (`tfb_link_signoff_5`, again in `tfb_link_signoff_7` and, on a new build machine, `tfb_link_signoff_8`).
- The top's placement: the 5% target at slow with ideal clocks (`top_place_25`, C7), and the write-port and SRAM
  routes of C3 and C4: on the final layout no path from a partition's write port misses, and no SRAM input is over
  its slew limit (`top_signoff_10`).
- The top's electrical limits, parasitics, DRC, LVS, IR and hold in every mode and corner at sign-off
  (`top_signoff_10`); the open
  route, long-route slews, unbuffered scan inputs and shift-mode hold miss of the first sign-off run on this RTL
  (`top_signoff_7`) are fixed at their causes in the ECO stage.
- `make handoff`, which builds the views, netlists, SPEF, SDC and reports of both levels with a manifest, and the
  integration notes (doc/integration.rst); `handoff_2` on the fourth round's layout (`top_final_25_r4`) and
  `handoff_3` on the fifth's (`top_final_25_r5`), whose manifest checks each copy against its source.
- CI (`make ci`): the bench with mutants and coverage, the partition flow through placement with its checks,
  `signoff run --early` at both levels, the model tests and the placed-design check.
- Own checks, each shown to fail on a planted fault: scan shift, four-state reset simulation, Gray-bus report, flat
  timing, clock report, link-input check, EM check, placed-design check (port band among them).

## Open

- Top sign-off: functional setup at slow, -0.085 ns on 1 endpoint (`top_signoff_10`), pending as `tfb_top:slack`.
  The launching register in band 0 (link 2's descriptor queue) takes core_clk 0.73 ns after the free list's register
  (late launch at 4.957 ns against early capture at 4.227 ns), ahead of a 7.6 ns data path. The tail page register
  (commit 821ee2c) takes the read mux off that path; no layout with it has been through sign-off.
- core_clk across both levels at slow: skew 1.036 ns and insertion 5.192 ns against 0.8 and 5.1 ns on sign-off's
  parasitics (`top_sta_7`), pending as `clock-report`. The top's own registers spread from 3.880 to 4.916 ns: those
  of the band above the partitions (write ports, descriptor queues, group arbiters, 4.6 to 4.9 ns) are late and
  those of the north band (output stage, 3.91 ns) early. Band 0's split nets find no free Metal5 track along the band,
  detour up to 240 um north and come out with about 2.5 times the capacitance of the same splits in band 4
  (`top_clock_13`). The flow now balances core_clk on the extraction after the second ECO round (stage 5_5_clock,
  commit 9928537): its trial on build 27's routed top read skew 0.614 ns and insertion 4.686 ns
  (`top_clock_balance_1`). No layout with that stage has been through sign-off.
- Flat timing across both levels (`top_sta_7`), pending as `flat-timing`: setup -0.194 ns at slow on the same paths
  (the flow and own scripts read the kit's Liberty, revision 0.1.4, which reads slower than sign-off's copy, see
  below), and shift-mode hold -0.014 ns at fast from `rx_rst_n0` into `u_link0`'s reset synchronizer, a path that
  the top's views-based timing sees only up to the partition pin.
- The ECO rounds: the tool stops with Signal 11 in the global router's callbacks when a round's setup repair makes
  the session's first edit, whether as a pin swap, a rebuffer or a cell sizing (`top_eco_21` to `top_eco_24`); the
  cause inside the tool is not known, and the fifth round runs through only because its far-load repeaters come
  first (`top_eco_25`). Each round times the nets it changes on placement estimates, and the router detours some of
  them around the kept wires in the strip above the partitions, so each round leaves a few new misses for the next.
- The top's layout was built through its second ECO round with the flow of commit 3dd0174, its third and fourth rounds
  with that of commit f4c2c1b, and its fifth with that of commit 453203a. A build from this commit's flow differs: its
  placement buffers bare input ports, its clock stage puts a trunk buffer behind each clock mux (commit edbadad), its
  first two ECO rounds take the steps of f4c2c1b as well, and the clock balance stage comes after the second round.
  Build 27, on this flow, went through three ECO rounds and was lost with its build machine; build 28, on this flow
  and the RTL with the tail page register, every stage at 12 threads, read -0.214 ns at slow after its first ECO
  round (build 27: -1.145 ns), but its clock balance stage stopped with an error (a column buffer of band 0 with no
  register or SRAM below it, `top_clock_balance_4`), so it has no final database and no sign-off (run record
  top_closure, Build 28). That error is open.
- Release 1.0 (one `make signoff` from an empty build folder) has not been run, and the design is not tagged. On
  build 28's stage times at 12 threads (the partition about 30 min, the top through its detailed routing and antenna
  round 2 h, each of the first two ECO rounds with its antenna rounds about 1 h) and the top's sign-off (1 h 18 min
  to 1 h 36 min) it takes six to seven hours.
- Sign-off reads the flow platform's copy of the cell Liberty (revision 0.1.3), and the flow and the own timing
  scripts read the kit's copy (revision 0.1.4). On the same netlist and SPEF the kit's copy reads setup 0.167 ns
  worse at slow (run record handoff), so the flow's and own scripts' timing is the more pessimistic.
- The flow's final stage (flow/lib/final.tcl) reads the SDC before its extraction, so its port delays count from
  the register nearest the mean on placement estimates; its report can differ from sign-off's on port paths (the
  ECO stage reads the SDC again, see run record top_closure).
- The top's write steering maps to about nine cells a bit (6,912 logic cells in three groups), where an AND-OR of
  three cells a bit would do; the mapping is left as synthesis gives it (Specification, Cells by unit).
- Crossings between the top's registers and the partitions' pins are listed under scheme `other` for the functional
  mode (signoff/tfb_top.toml), since one view serves both modes; sign-off takes them on their reason.
- The four-state check runs the RTL flattened by Yosys; on the mapped netlist gate-level X pessimism leaves outputs
  unknown (Own checks: scan flush and four-state simulation).

The figures come from the runs named in each row (records in `runs/`, table in runs/runs.csv). The partition's figures
come from `tfb_link_outline_2` and its whole runs `tfb_link_signoff_5` and `tfb_link_signoff_7`, made with the flow,
RTL and configuration of this commit. The top's layout is build 25: placement, clock stage, routing and the first two
ECO rounds with the flow of commit 3dd0174 (the same as 02780f5, port buffers at the pins) at 6 threads, the third and
fourth ECO rounds with that of commit f4c2c1b and the fifth with that of commit 453203a at 8 threads, in build folders
of their own. `top_signoff_10` and `top_sta_7` ran on the fifth round's layout, `top_scan_flush_4` and `handoff_2` on
the fourth's, with the sign-off configuration and check scripts of commit f4c2c1b, which this commit's match but for
the pending list. Those layouts predate the tail page register of commit 821ee2c; `top_function_2` ran on the RTL
and bench of this commit, and `tfb_link_signoff_8` on the partition built from them. CI (`bash .ci/run` on a clean
clone with an empty HOME) passed on commit c13447a in 12 min 7 s, with the flow's runs beside it; the later commits
change only documents and run records.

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
| `make tfb_link-final`, `make top-final` | a level through routing to its final database; the top's routing goes through `top-groute`, `top-route`, and five ECO rounds with their antenna rounds (`top-eco` and `top-antenna` to `top-eco5` and `top-antenna5`), with the clock balance (`top-clock-balance`) after the second |
| `make tfb_link-gds`, `make top-gds` | the GDS of a level |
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
