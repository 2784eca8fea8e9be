# Annatto-TFB

Annatto-TFB is the timeframe builder of a continuous-readout detector concentrator, in IHP SG13G2 at a 115.2 MHz
core clock. Four link partitions (`tfb_link`, one hardened block placed four times) receive 64b/66b blocks on their
recovered clocks, check and descramble them, cross into core_clk and write each heartbeat frame as 256-byte pages into
a 48 KB page buffer of 12 SRAMs at the top (`tfb_top`). When every enabled link has closed the same orbit, the merger
sends a timeframe header and each link's pages, in link order, on a 256-bit output stream. An AXI4-Lite slave holds
the control and status registers.

![Routed top level](doc/images/tfb_top.png)

The picture is the placement of the routed top of build 29 (its final database: the third ECO round's result after
the clock balance stage, then a detour stage, a sixth round and its antenna stage, and the clock insertion trim),
drawn from its GDS by
scripts/layout_picture.py (`make tfb_top-picture`). The four partitions (framed) stand along the south edge with the control band above them,
then come the three SRAM rows in orange (G0, G1 mirrored, G2) with their gaps, and the output band at the north edge.
Registers are dark blue, buffers and inverters green and other logic light blue. Wires and the power grid are left
out.

## Status

**Signed off at both levels: SIGNOFF PASS**, on the layout of build 29 after its clock insertion trim (commit
6b13b97). The partition `tfb_link` passes its whole `signoff run` with the die-area goal in the outline that the
RTL freeze set (840.96 x 752.22 um), built again from its sources at 12 threads for build 29 (`tfb_link_signoff_9`,
29 checks, setup +0.268 ns, hold +0.031 ns, as `tfb_link_signoff_8`). The top's whole run on the trimmed layout
(`top_signoff_15`, `-j 12 --record`, 1 h 28 min) is SIGNOFF PASS: 30 checks, DRC (3 of 3), LVS (11 of 11),
crossings, slack (setup +0.241 ns at slow, hold +0.073 ns at fast, both modes, three corners), electrical, routing,
IR (0.62%), power (179.42 mW), gate-level simulation, levels and goals among them. Every own check passes on
sign-off's netlists and parasitics of both levels (`top_sta_10`): flat timing, Gray buses, link inputs, EM and the
clock report (core_clk insertion 5.074 ns and skew 0.643 ns at slow against 5.1 and 0.8 ns); the scan flush passes
(`top_scan_flush_6`). The pending list (signoff/pending) is empty. The layout was built stage by stage, with `make`
started again between stages; a release run (one `make signoff` from an empty build folder) has not been made, and the design is not
tagged (see Open).

The top, build 29, is built from the RTL of commit aae0225 with the flow of commit 6b13b97 at 12 threads (the
stages up to 5_21_select with the flow of commit 1a52168, which the later commit leaves unchanged). Before the trim,
the same layout without it passed the whole run too (`top_signoff_14` on commit e06141e, SIGNOFF PASS, 30 checks),
but the own clock report read core_clk insertion 5.100 ns against 5.1 ns (`top_sta_9`).

What changed for build 29:

- RTL (commit aae0225): the AXI slave's channel registers also take `axi_rst_n` at its pin as a synchronous reset,
  so an access cut by a reset pulse of one to four axi_clk cycles gets no response (Interface, Resets of one
  domain). `+test=reset_axi` cuts 40 accesses and checks that `s_axi_rvalid` and `s_axi_bvalid` stay low and that
  the next request is answered; on the previous slave it fails with 65 errors (`make bench-axi-cut-fails`). The
  assertions of the read issue, the descriptor queues and the output stage are back, each checked once its module
  has been reset in the simulation, and each fires on a copy of the RTL broken for it (`make assert-fails`).
- Flow (commits e941124, 1a52168): after the selection of the best ECO round, the nets that a round had routed
  again far round the full tracks of the strip above the partitions, and that carry a failing or near-failing path,
  are routed again on their short paths (flow/tfb_top/detour.tcl); one more ECO round and a second detour stage
  follow, and the better result is kept. On build 29 the first detour stage took the flow's measure from -0.752 to
  -0.238 ns (`top_detour_2`), and the sixth round brought it to +0.037 ns with no slew or capacitance miss. The
  repeater stage is out of the build.
- Flow (commit 6b13b97): a clock insertion trim on the final routed top (flow/tfb_top/clock_trim.tcl) takes one
  of the clock balance stage's four delay buffers out of the partitions' core_clk branch and makes buf_8 of three
  buf_2 and buf_4 reset fanout buffers on the paths into u_link2, which the earlier partition clock tightens; 5
  nets routed again, 0
  violations (`top_trim_2`). Insertion across both levels went from 5.100 to 5.074 ns at slow, skew from 0.658 to
  0.643 ns, and the flat timing's worst path from +0.010 to +0.035 ns (`top_sta_9`, `top_sta_10`).

The top's figures below that name build 28 (`top_signoff_11`, `top_sta_8`) or build 25 (`top_signoff_10`) come from
layouts of the RTL before commit aae0225. Figures are those of the runs named, recorded in runs/top_closure.rst and
runs/runs.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, die-area goal met | `signoff run signoff/tfb_link.toml` on the partition built again from its sources for build 29 (`tfb_link_signoff_9`, as `tfb_link_signoff_5`, `_7` and `_8`) |
| partition outline and utilization | 62%, at most 632,590 um2 | 840.96 x 752.22 um (632,587 um2); 62.5% of the core placed | `tfb_link_signoff_5` (goals); `make check-placed` on `tfb_link_outline_2` |
| partition setup / hold, both modes, slow, typical, fast | >= 0 ns | +0.268 / +0.031 ns | `tfb_link_signoff_9` |
| partition DRC, LVS, antennas, routing, electrical | clean | clean | same |
| partition port band: buffer / flop from its pin | 25 / 100 um (own limits) | 18.7 / 73.5 um, 299 ports | `make check-placed` on `tfb_link_outline_2` |
| rx_clk skew / insertion from the partition pin | 0.5 / 2.7 ns | 0.176 / 1.350 ns (slow, worst of the four) | `make clock-report` on build 29, trimmed (`top_sta_10`, as `top_sta_9`) |
| Gray pointer buses, delay / bit spread, every bus of u_link0 to u_link3 | 4.0 / 1.0 ns | 0.801 / 0.166 ns (slow), 0.319 / 0.067 ns (fast) | `make gray-report`, flat, on both levels' sign-off netlists and parasitics (`top_sta_10`, as `top_sta_9`) |
| FIFO read data to its core_clk capture | 8.68 ns | 1.947 ns (slow), 0.708 ns (fast) | same run |
| link inputs against rx_clk at the pin (R7) | >= 0 with 4.5 ns in, 1.0 ns hold | pass at slow and fast | `make link-inputs` (`top_sta_10`) |
| words lost with ready high, 40,000 core cycles | 0 | 0 | bench `+test=workload`, full-rate part, four link clocks at -100, -30, +40 and +100 ppm (figure bench_words_lost, `top_function_1`; again in the bench of `top_signoff_9`) |
| output burst rate inside a timeframe | 100% | 100% | same (figure bench_out_burst_rate_pct) |
| drops of whole links with ready stalled | clean | 24 overflowed frames in two 20 us stalls, none of their words sent, every other frame whole, 188 pages free after | bench `+test=workload`, its stall part (Test plan) |
| top's own logic cells after synthesis | about 7,000 planned (Specification, Cells by unit) | 28,414 (28,979 before the C6 changes) | `top_synth_count`; `make unit-cells` (`top_units_2`) |
| top placed setup, slow corner, ideal clocks | within 5% of the period (-0.43 ns) | **-0.742 ns** on one endpoint (`read_data[0]` behind the register read mux; the next +0.010 ns) on build 29; +0.009 ns on build 25 | `top_place_29`; `top_place_25` |
| top global route overflow; detailed routing violations | 0; 0 | build 29: 0; 0 on the final database (rounds 1 and 2 left 4 shorts that a later stage cleared; the second detour stage's 13 shorts were not kept; the trim stage 0) | `top_route_29`; `top_eco_34` to `top_eco_38`, `top_eco_42`, `top_detour_2`, `top_detour_3`, `top_trim_2`; sign-off's routing check in `top_signoff_15` |
| **top sign-off** | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks, the die-area goal among them | `signoff run signoff/tfb_top.toml` on build 29, trimmed (`top_signoff_15`); before the trim `top_signoff_14`, SIGNOFF PASS, 30 checks |
| top setup / hold, sign-off's extraction, both modes, three corners | >= 0 ns | **+0.241 / +0.073 ns** (setup at slow: link 1's `page_valid` into group 0's `write_row[29]`; hold at fast) | `top_signoff_15` (same figures in `top_signoff_12` to `_14`) |
| top electrical (slew, capacitance, fanout, port buffers) | clean | clean, 19 of 19 | `top_signoff_15` |
| top parasitics, LVS, DRC, routing, grid, antenna | clean | parasitics, LVS 11 of 11, routing 6 of 6, grid, antenna pass; DRC 3 of 3 | `top_signoff_15` |
| top static IR drop | 2.0% | 0.62% (7.49 mV) | `top_signoff_15` |
| top power on the bench's workload | | 179.42 mW | `top_signoff_15` |
| mutants caught at the top (all, control) | 85%, 70% (locked) | 29 of 30, 18 of 20 | `top_function_3` on the RTL of commit aae0225 (as `top_function_1` and `_2`); survivors listed in the test plan |
| mutants caught in the partition (all, control) | 85%, 70% | 27 of 30, 20 of 20 | `tfb_link_signoff_9` |
| coverage, lines / branches | 90% | top 99.81% / 99.76%; partition 100% / 100% | `top_function_3`; `tfb_link_signoff_9` |
| top setup / hold, flat across both levels | >= 0 ns | +0.035 ns at slow (func, the free list's `bitmap[186]`); hold +0.051 ns at fast; shift mode passes (hold +0.044 ns at fast) | `make flat-timing` on sign-off's netlists and parasitics of both levels (`top_sta_10`) |
| core_clk skew / insertion across both levels | 0.8 / 5.1 ns | 0.643 / 5.074 ns at slow (5.100 ns before the trim, `top_sta_9`); 0.290 / 2.074 ns at fast | `make clock-report` (`top_sta_10`) |
| top electromigration against the LEF's DC limits | below 1 | 0.771; partition 0.181 | `make em-check` (`top_sta_10`) |
| scan flush through every chain | every chain | 48 chains, 788 shifts, 0 failed | `make scan-flush-tfb_top SCAN_STAGE=6_final` (`top_scan_flush_6`, build 29, trimmed) |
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
- The AXI slave's channel registers taking `axi_rst_n` at its pin (commit aae0225), so that an access cut by a short
  reset pulse gets no response, and the restored assertions of the read issue, the descriptor queues and the output
  stage: bench, mutants and coverage (`top_function_3`), the partition's gate-level runs with the top's RTL from
  random and all-ones starts (`tfb_link_signoff_9`), the four-state reset simulation (`top_xprop_29`), and the
  failing cases `make bench-axi-cut-fails` (65 errors on the previous slave) and `make assert-fails` (each of the
  nine assertions fires on its own broken copy).
- The partition `tfb_link` in its 62% outline (design review C1) with its port band (C2): SIGNOFF PASS with the
  die-area goal (`tfb_link_signoff_5`, again in `tfb_link_signoff_7`, `_8` and, built again for build 29,
  `tfb_link_signoff_9`).
- The top's placement on build 25: the 5% target at slow with ideal clocks (`top_place_25`, C7), and the write-port and SRAM
  routes of C3 and C4: on the final layout no path from a partition's write port misses, and no SRAM input is over
  its slew limit (`top_signoff_10`).
- The top's sign-off: build 29 after its clock insertion trim gives SIGNOFF PASS in one whole run
  (`top_signoff_15`): setup +0.241 ns and hold +0.073 ns in both modes at the three corners, every electrical limit
  met, the crossings listed, DRC, LVS, parasitics, routing, grid, antenna, IR (0.62%), power, gate-level
  simulation, equivalence, mutants, coverage, levels and goals. The own checks on it pass: flat timing (+0.035 ns at
  slow), the clock report (insertion 5.074 ns, skew 0.643 ns), Gray buses, link inputs, EM (`top_sta_10`) and the
  scan flush (`top_scan_flush_6`). The same layout before the trim passed its whole run as well (`top_signoff_14`)
  but missed the clock report's insertion by less than 0.001 ns (`top_sta_9`). The open route, long-route slews,
  unbuffered scan inputs and shift-mode hold miss of the first sign-off run on this RTL (`top_signoff_7`) are fixed at
  their causes in the ECO stage, the detoured nets of the late rounds in the detour stages, and the late partition
  clock in the trim stage.
- `make handoff`, which builds the views, netlists, SPEF, SDC and reports of both levels with a manifest, and the
  integration notes (doc/integration.rst); `handoff_2` on the fourth round's layout (`top_final_25_r4`) and
  `handoff_3` on the fifth's (`top_final_25_r5`), whose manifest checks each copy against its source; `handoff_4`
  on build 29 before the trim, whose manifest lists the clock report's miss at slow; `handoff_5` on the trimmed
  layout and `top_signoff_15`.
- CI (`make ci`): the bench with mutants and coverage, the partition flow through placement with its checks,
  `signoff run --early` at both levels, the model tests and the placed-design check.
- Own checks, each shown to fail on a planted fault: scan shift, four-state reset simulation, Gray-bus report, flat
  timing, clock report, link-input check, EM check, placed-design check (port band among them).

## Open

- core_clk insertion across both levels is met with 0.026 ns to spare (5.074 ns against 5.1 ns at slow,
  `top_sta_10`), and it is now the top's own latest register that sets it; the trim stage moves only the
  partitions' branch. Its target (4.7 ns midway between early and late on the partition view's clock tree paths)
  is set from build 29's difference between that measure and the clock report's late arrival (0.28 to 0.30 ns), a
  single layout's figure; the clock report on sign-off's extraction is the judge.
- The trim stage's rule for buffers on paths into the partitions (drive 1 to 4, over 0.3 ns of slew, on a path
  with less than 0.6 ns of slack on the partition's view) rests on one path where the view read 0.45 ns better
  than flat timing (`top_sta_9`); the flow's own measure still times the partitions by their views, and only the
  flat timing of both levels (`make flat-timing`) sees such paths as they are.
- flow/tfb_top/clock_trim.tcl repeats the clock balance stage's measure (the partition view's clock tree paths, the
  midway arrival) and the late stages' pattern of noting pins, locking cells and routing changed nets, and its
  antenna rule in flow/tfb_top/top.mk repeats the others (`duplicates --change`). Moving them into shared files
  changes the scripts of the stages from 5_5_clock on, whose content the stamps follow, so it waits for the next
  build of the top.
- The detour stages route again only nets that are detoured and on a path within 0.2 ns of failing (or over a slew or
  capacitance limit); on build 29 the second one took a clock-gate enable net at +0.105 ns among the SRAMs' supply
  straps and left 13 shorts, so it kept its input. The ECO and antenna stages still save their database whatever
  the router's count, and the selection stages judge timing, slew and capacitance but not router violations; sign-off's
  routing and DRC checks are what catch a short there.
- Build 29's first two ECO rounds each ended their detailed routing with 4 shorts of `link_wr_data[522]` against
  `u_link2`'s obstruction: the partition output `wr_data[10]` drives a buf_16 420 um west, and in the strip above
  the partitions the router took that route into the partition's outline on Metal5 and did not clear it (`top_eco_34`,
  `top_eco_35`). The second round's antenna stage cleared it. The stages save their database whatever the router's
  count, and the selection stage (5_14_select) judges timing, slew and capacitance but not the router's violations,
  and sign-off's routing and DRC checks are what would catch a short left by a late stage.
- The repeater stage (flow/tfb_top/eco_repeaters.tcl, targets top-repeaters and top-antenna6) is out of the build
  since commit e941124; it ran in builds 25 and 28 (flow of commit 09f57fa) and did not converge on build 29
  (`top_eco_39`).
- A trial of the repeater stage's second pass, with buf_8 repeaters beside the weak drivers found on the final
  extraction (`top_repeaters_2`, ECO_SPEF in flow/tfb_top/eco_repeaters.tcl, not wired into the flow), put three
  repeaters within 4 um of their drivers and routed with 0 violations; it was not timed or signed off.
- Build 29's placement misses the 5% target at slow with ideal clocks on one endpoint (`read_data[0]`, -0.742 ns,
  `top_place_29`), which the clock stage's repair brings to +0.141 ns (`top_cts_29`).
- The bench accepts both outcomes for a frame end that waits for room in the beat buffer (link 2 in
  `+test=stall_long`), although the Interface now says its last beat's words are kept (Test plan, Misses).
- The ECO rounds: the tool stops with Signal 11 in the global router's callbacks when a round's setup repair makes
  the session's first edit, whether as a pin swap, a rebuffer or a cell sizing (`top_eco_21` to `top_eco_24`); the
  cause inside the tool is not known, and the fifth round runs through only because its far-load repeaters come
  first (`top_eco_25`). Each round times the nets it changes on placement estimates, and the router detours some of
  them around the kept wires in the strip above the partitions, so each round leaves a few new misses for the next.
- Build 29 ran with the flow of commit ce0f673 up to its first ECO round, and then, after `make` was started
  again between stages, with that of commit aa62251, which adds the selection stage and the skip rule and changes
  no stage that had run.
- Release 1.0 (one `make signoff` from an empty build folder) has not been run, and the design is not tagged. On
  build 29's stage times at 12 threads (the partition 27 min, the top through its detailed routing 1 h 5 min, the
  first two ECO rounds with their antenna stages about 1 h 10 min each) and the top's sign-off (1 h 18 min to
  1 h 36 min on build 28) it takes six to seven hours.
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
come from `tfb_link_outline_2` and its whole runs `tfb_link_signoff_5`, `_7`, `_8` and `_9`, made with the flow, RTL
and configuration of this commit. The function figures (`top_function_3`, `top_xprop_29`) and build 29's stage
figures come from the RTL of commit aae0225 (bench of commit ce0f673), unchanged since. Build 29's layout figures
(`top_place_29` to `top_eco_42`, `top_detour_2`, `top_signoff_12`, `top_sta_9`, `top_scan_flush_5`, `handoff_4`)
come from that RTL with the flow of commit 1a52168 at 12 threads (the stages before the selection with the flows of
commits ce0f673 and aa62251, which change no stage that had run), `top_signoff_13` from the configuration of commit
b254017 on the same layout, and `top_signoff_14` from commit e06141e on it. The trimmed layout's figures
(`top_trim_2`, `top_signoff_15`, `top_sta_10`, `top_scan_flush_6`, `handoff_5`) come from the flow of commit
6b13b97, which adds the trim after 5_21_select, and the configuration of this commit, whose only change to the
flow and configuration since commit 6b13b97 is the empty pending list. Rows that name build 28 (`top_signoff_11`, `top_sta_8`) come from the RTL of
commit 821ee2c and the flow of commit 09f57fa. Rows that name `top_signoff_10`, `top_sta_7`, `top_scan_flush_4` or
`handoff_3` come from build 25's layout (older RTL, flow of commits 3dd0174 to 453203a). CI (`bash .ci/run` on a clean clone with an empty HOME) passed on
commit bda026a in 10 min 43 s. `make ci` in a clean clone of commit eb949e6 passed every step here, the model tests among them (about 11 minutes at 2 threads, `top_function_4`), and again in clean clones of commit 6b13b97 (about 12 minutes at 2 threads, `top_function_5`) and of commit 1a98346, with the empty pending list (`top_function_6`).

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
| `make tfb_link-final`, `make top-final` | a level through routing to its final database; the top's routing goes through `top-groute`, `top-route`, and five ECO rounds with their antenna rounds (`top-eco` and `top-antenna` to `top-eco5` and `top-antenna5`), with the clock balance (`top-clock-balance`) after the second, the repeater stage (`top-repeaters`, `top-antenna6`) and the choice of the best late result (`top-select`) |
| `make tfb_link-gds`, `make top-gds` | the GDS of a level |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, and the own checks |
| `make model`, `make model-faults` | the Murphi models of the page protocol and the buffer pipeline, and their planted faults |
| `make scan-flush`, `make xprop` | scan shift through every chain, four-state reset simulation |
| `make assert-fails`, `make bench-axi-cut-fails`, `make bench-drop-fails` | the bench's assertions, AXI reset-cut cases and drop checks failing on copies of the RTL broken for them |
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
