SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := tfb_link-place

THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
TMPDIR ?= /tmp
export THREADS PDK_ROOT FLOW_HOME TMPDIR

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
STAMP := flow/lib/stamp
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_CORNERS := slow typ fast
OPENROAD := openroad -exit -no_init

.PHONY: FORCE
FORCE:

# BLOCK FLOW
# $(call block_flow,NAME) makes the stages of block NAME in build/NAME. Each stage has a stamp of the content of its
# inputs, and runs again only when that stamp changes.
define block_flow
$(1)_RTL ?= $$(shell flow/lib/design_files.py designs/$(1).json)
$(1)_PARAMS ?=
$(1)_MACROS ?=
$(1)_SDC ?= sdc/$(1).sdc
$(1)_PERIOD_PS ?= 8680
$(1)_MACRO_LEFS = $$(foreach macro,$$($(1)_MACROS),$(KIT)/sg13g2_sram/lef/$$(macro).lef)
$(1)_MACRO_SLOW = $$(foreach macro,$$($(1)_MACROS),$(KIT)/sg13g2_sram/lib/$$(macro)_slow_1p08V_125C.lib)
$(1)_MACRO_FAST = $$(foreach macro,$$($(1)_MACROS),$(KIT)/sg13g2_sram/lib/$$(macro)_fast_1p32V_m55C.lib)
$(1)_MACRO_GDS = $$(foreach macro,$$($(1)_MACROS),$(KIT)/sg13g2_sram/gds/$$(macro).gds)
$(1)_ENV = BLOCK=$(1) BUILD_DIR=build/$(1) FLOW_LIB=flow/lib SDC="$$($(1)_SDC)" \
    MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS_SLOW="$$($(1)_MACRO_SLOW)" MACRO_LIBS_FAST="$$($(1)_MACRO_FAST)"
$(1)_SCRIPTS = flow/lib/common.tcl flow/$(1)/setup.tcl $$($(1)_SDC)
$(1)_ROUTE_INPUT ?= build/$(1)/4_cts.odb
$(1)_ROUTE_TCL ?= flow/lib/route.tcl
$(1)_FINAL_INPUT ?= build/$(1)/5_route.odb
$(1)_GDS_ALLOW_EMPTY ?=

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-picture
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-cts: build/$(1)/4_cts.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-final: build/$(1)/6_final.odb
$(1)-gds: build/$(1)/6_final.gds
$(1)-views: build/$(1)/$(1).lef
$(1)-picture: doc/images/$(1).png

# SYNTHESIS
build/$(1)/1_synth.stamp: FORCE
	@$(STAMP) $$@ flow/synth.tcl $$($(1)_RTL) $$($(1)_MACRO_SLOW) -- \
	    "$$($(1)_PARAMS)" "$(DONT_USE)" "$$($(1)_PERIOD_PS)"

build/$(1)/1_synth.v: build/$(1)/1_synth.stamp
	BLOCK=$(1) RTL="$$($(1)_RTL)" RTL_PARAMS="$$($(1)_PARAMS)" LIB_SLOW=$(CELL_LIB_SLOW) \
	    MACRO_LIBS="$$($(1)_MACRO_SLOW)" DONT_USE="$(DONT_USE)" PERIOD_PS=$$($(1)_PERIOD_PS) \
	    ABC_DRIVER=sg13g2_buf_4 ABC_LOAD=6.0 SYNTH_OUT=$$@ \
	    yosys -c flow/synth.tcl > build/$(1)/1_synth.log 2>&1 || { tail -20 build/$(1)/1_synth.log; exit 1; }
	grep -m1 ' cells' build/$(1)/1_synth_cells.txt

# FLOORPLAN, SCAN FLOPS AND POWER GRID
build/$(1)/2_floorplan.stamp: build/$(1)/1_synth.v FORCE
	@$(STAMP) $$@ build/$(1)/1_synth.v flow/lib/floorplan.tcl flow/scan/replace.tcl flow/$(1)/floorplan.tcl \
	    flow/$(1)/power.tcl $$($(1)_SCRIPTS) $$($(1)_MACRO_LEFS)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.stamp
	$$($(1)_ENV) STAGE_INPUT=build/$(1)/1_synth.v STAGE_OUTPUT=$$@.new \
	    $(OPENROAD) flow/lib/floorplan.tcl > build/$(1)/2_floorplan.log 2>&1 || { tail -20 build/$(1)/2_floorplan.log; exit 1; }
	flow/lib/check_log build/$(1)/2_floorplan.log
	mv $$@.new $$@

# PLACEMENT, SCAN CHAINS AND TIMING REPAIR
build/$(1)/3_place.stamp: build/$(1)/2_floorplan.odb FORCE
	@$(STAMP) $$@ build/$(1)/2_floorplan.odb flow/lib/place.tcl flow/scan/stitch.tcl flow/lib/synchronizers.tcl \
	    $$(wildcard flow/$(1)/place_*.tcl) $$($(1)_SCRIPTS)

build/$(1)/3_place.odb: build/$(1)/3_place.stamp
	$$($(1)_ENV) STAGE_INPUT=build/$(1)/2_floorplan.odb STAGE_OUTPUT=$$@.new \
	    $(OPENROAD) flow/lib/place.tcl > build/$(1)/3_place.log 2>&1 || { tail -20 build/$(1)/3_place.log; exit 1; }
	flow/lib/check_log build/$(1)/3_place.log
	mv $$@.new $$@
	head -3 build/$(1)/3_place.timing.txt

# CLOCK TREE AND TIMING REPAIR
build/$(1)/4_cts.stamp: build/$(1)/3_place.odb FORCE
	@$(STAMP) $$@ build/$(1)/3_place.odb flow/lib/clock.tcl flow/$(1)/clock.tcl $$($(1)_SCRIPTS)

build/$(1)/4_cts.odb: build/$(1)/4_cts.stamp
	$$($(1)_ENV) STAGE_INPUT=build/$(1)/3_place.odb STAGE_OUTPUT=$$@.new \
	    $(OPENROAD) flow/lib/clock.tcl > build/$(1)/4_cts.log 2>&1 || { tail -20 build/$(1)/4_cts.log; exit 1; }
	flow/lib/check_log build/$(1)/4_cts.log
	mv $$@.new $$@
	head -5 build/$(1)/4_cts.timing.txt

# ROUTING, ANTENNAS AND FILL
build/$(1)/5_route.stamp: $$($(1)_ROUTE_INPUT) FORCE
	@$(STAMP) $$@ $$($(1)_ROUTE_INPUT) $$($(1)_ROUTE_TCL) $$($(1)_SCRIPTS)

build/$(1)/5_route.odb: build/$(1)/5_route.stamp
	$$($(1)_ENV) STAGE_INPUT=$$($(1)_ROUTE_INPUT) STAGE_OUTPUT=$$@.new \
	    $(OPENROAD) $$($(1)_ROUTE_TCL) > build/$(1)/5_route.log 2>&1 || { tail -20 build/$(1)/5_route.log; exit 1; }
	flow/lib/check_log build/$(1)/5_route.log
	mv $$@.new $$@
	head -5 build/$(1)/5_route.timing.txt

# FINAL DATABASE, DEF, NETLIST AND PARASITICS
build/$(1)/6_final.stamp: $$($(1)_FINAL_INPUT) FORCE
	@$(STAMP) $$@ $$($(1)_FINAL_INPUT) flow/lib/final.tcl $$($(1)_SCRIPTS)

build/$(1)/6_final.odb: build/$(1)/6_final.stamp
	$$($(1)_ENV) STAGE_INPUT=$$($(1)_FINAL_INPUT) STAGE_OUTPUT=$$@.new \
	    $(OPENROAD) flow/lib/final.tcl > build/$(1)/6_final.log 2>&1 || { tail -20 build/$(1)/6_final.log; exit 1; }
	flow/lib/check_log build/$(1)/6_final.log
	mv $$@.new $$@
	head -5 build/$(1)/6_final.timing.txt

build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb

# GDS
build/$(1)/6_final.gds: build/$(1)/6_final.odb flow/lib/stream.py
	klayout -zz -r flow/lib/stream.py -rd design=$(1) -rd def_file=build/$(1)/6_final.def \
	    -rd tech_file=$(PLATFORM)/sg13g2.lyt -rd map_file=$(PLATFORM)/sg13g2.map \
	    -rd lef_files="$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $$($(1)_MACRO_LEFS)" \
	    -rd gds_files="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $$($(1)_MACRO_GDS)" \
	    -rd allow_empty='$$($(1)_GDS_ALLOW_EMPTY)' -rd output=$$@.new > build/$(1)/6_final.gds.log 2>&1 || { tail -20 build/$(1)/6_final.gds.log; exit 1; }
	mv $$@.new $$@

# LAYOUT PICTURE
doc/images/$(1).png: build/$(1)/6_final.gds scripts/layout_picture.py
	mkdir -p doc/images
	klayout -zz -r scripts/layout_picture.py -rd gds=build/$(1)/6_final.gds -rd output=$$@ -rd width=800

# VIEWS
# One openroad session for each corner, because a second corner loaded would give every view its clock-to-output.
build/$(1)/$(1).lef: build/$(1)/6_final.odb flow/lib/views.tcl $$($(1)_SDC)
	for corner in $(VIEW_CORNERS); do \
	    $$($(1)_ENV) CORNER=$$$$corner STAGE_INPUT=build/$(1)/6_final.odb VIEW_DIR=build/$(1) \
	        $(OPENROAD) flow/lib/views.tcl > build/$(1)/views_$$$$corner.log 2>&1 || \
	        { tail -20 build/$(1)/views_$$$$corner.log; rm -f $$@; exit 1; }; \
	    flow/lib/check_log build/$(1)/views_$$$$corner.log || { rm -f $$@; exit 1; }; \
	done

endef

# BLOCKS
tfb_link_SDC := sdc/tfb_link.sdc
$(eval $(call block_flow,tfb_link))

-include flow/tfb_top/top.mk
-include flow/checks.mk
-include flow/sta.mk
-include flow/handoff.mk
-include model/model.mk

# CHECKS
.PHONY: check-placed check-placed-fails
check-placed:
	CHECK_BLOCK=tfb_link CHECK_LAYOUT=build/tfb_link/3_place.odb $(OPENROAD) scripts/check_placed.tcl

# A pin moved to the east edge, and an output buffer far from its pin, must fail the check.
check-placed-fails:
	mkdir -p build/ci
	! CHECK_BLOCK=tfb_link CHECK_LAYOUT=tests/cases/tfb_link_east_pin.def $(OPENROAD) scripts/check_placed.tcl > build/ci/check_placed_fails.log 2>&1
	grep 'FAIL pins: .*on the east edge' build/ci/check_placed_fails.log
	! CHECK_BLOCK=tfb_link CHECK_LAYOUT=tests/cases/tfb_link_far_port_buffer.def $(OPENROAD) scripts/check_placed.tcl > build/ci/check_placed_port_fails.log 2>&1
	grep 'FAIL ports: .*wr_last buffer .* um from its pin' build/ci/check_placed_port_fails.log

# UNIT COUNT
# The top's cells by module, from synthesis with the hierarchy kept (doc/specification.rst, Revised cell budget).
.PHONY: unit-cells
unit-cells:
	mkdir -p build/tfb_top/unit
	BLOCK=tfb_top RTL="$(tfb_top_RTL)" LIB_SLOW=$(CELL_LIB_SLOW) MACRO_LIBS="$(tfb_top_MACRO_SLOW)" \
	    DONT_USE="$(DONT_USE)" PERIOD_PS=$(tfb_top_PERIOD_PS) ABC_DRIVER=sg13g2_buf_4 ABC_LOAD=6.0 \
	    UNIT_DIR=build/tfb_top/unit yosys -c scripts/unit_cells.tcl > build/tfb_top/unit/unit_cells.log 2>&1 || \
	    { tail -20 build/tfb_top/unit/unit_cells.log; exit 1; }
	cat build/tfb_top/unit/unit_cells.txt

# BENCH ON A BAD INPUT
# The top without the rollback of an overflowed frame's queued pages must fail the drop checks of the workload run,
# and only after its full-rate part. Those pages stay queued, so the link's next frame sends the dropped frame's
# words, and they never return to the free list.
BENCH_FAILS_DIR ?= build/checks/bench_drop_fails
BENCH_RTL := $(shell flow/lib/design_files.py designs/tfb_top.json)
BENCH_TB := tb/tfb_tb_pkg.sv tb/tfb_link_source.sv tb/tfb_tb.sv

.PHONY: bench-drop-fails
bench-drop-fails:
	rm -rf $(BENCH_FAILS_DIR)
	mkdir -p $(BENCH_FAILS_DIR)
	cp -r rtl $(BENCH_FAILS_DIR)/rtl
	patch -s -p1 -d $(BENCH_FAILS_DIR) < tests/cases/bench_drop_no_rollback.patch
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j $(THREADS) --top-module tfb_tb -o bench \
	    --Mdir $(BENCH_FAILS_DIR)/obj $(SRAM_MODELS) $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
	    $(addprefix $(BENCH_FAILS_DIR)/,$(BENCH_RTL)) $(BENCH_TB) > $(BENCH_FAILS_DIR)/build.log 2>&1 || \
	    { grep -m20 Error $(BENCH_FAILS_DIR)/build.log; exit 1; }
	timeout $(CHECK_TIMEOUT) $(BENCH_FAILS_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=8.68 \
	    > $(BENCH_FAILS_DIR)/sim.log 2>&1 || { tail -20 $(BENCH_FAILS_DIR)/sim.log; exit 1; }
	grep -qx 'BENCH FAIL workload: [0-9]* errors' $(BENCH_FAILS_DIR)/sim.log
	grep -qx 'FIGURE words_lost 0' $(BENCH_FAILS_DIR)/sim.log
	! sed '/^FIGURE full_rate_end_ns/q' $(BENCH_FAILS_DIR)/sim.log | grep -q '^ERROR'
	grep -q 'drop: .*which this timeframe does not carry' $(BENCH_FAILS_DIR)/sim.log
	grep -q 'drop: .*pages free after the stalls' $(BENCH_FAILS_DIR)/sim.log
	grep -m8 -e 'drop: ' -e '^DROPS' $(BENCH_FAILS_DIR)/sim.log

# CI
# The top's early check needs only the partition's ports and arcs, so CI takes its views from the placed partition
# instead of routing it first.
TOP_EARLY_NETLIST ?= build/tfb_top/1_synth.v
CI_TOP_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci
ci:
	@test -f signoff/tfb_top.toml || { echo "ci: signoff/tfb_top.toml is missing"; exit 1; }
	@test -f flow/tfb_top/top.mk || { echo "ci: flow/tfb_top/top.mk is missing"; exit 1; }
	signoff run signoff/tfb_top.toml --only $(CI_TOP_CHECKS) --out build/ci/top_function
	signoff run signoff/tfb_link.toml --only lock,design --out build/ci/tfb_link_function
	$(MAKE) tfb_link-place
	signoff run signoff/tfb_link.toml --early build/tfb_link/3_place.odb --out build/ci/tfb_link_early
	$(MAKE) TOP_LINK_ODB=build/tfb_link/3_place.odb TOP_LINK_SPEF= TOP_LINK_VIEWS=build/ci/link $(TOP_EARLY_NETLIST)
	signoff run signoff/tfb_top.toml --early $(TOP_EARLY_NETLIST) --out build/ci/tfb_top_early
	python3 -m pytest tests/
	$(MAKE) check-placed
	$(MAKE) check-placed-fails

# SIGN-OFF
# Every level from its sources to GDS, then signoff at each level, the partition first because the top's levels check
# reads its report, then the project's own checks. Every step runs even after a failure, and the target fails at the
# end if any step did.
SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff-link signoff-top signoff-own
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-link || failed="$$failed tfb_link"; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed tfb_top"; \
	$(MAKE) --no-print-directory signoff-own || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

signoff-link:
	$(MAKE) tfb_link-gds tfb_link-views
	signoff run signoff/tfb_link.toml -j $(SIGNOFF_THREADS) --out build/signoff/tfb_link

signoff-top:
	$(MAKE) top-gds
	signoff run signoff/tfb_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/tfb_top

signoff-own:
	@status=0; \
	$(MAKE) --no-print-directory scan-flush SCAN_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	$(MAKE) --no-print-directory sta-checks || status=1; \
	exit $$status
