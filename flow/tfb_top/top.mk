# TOP LEVEL
# The partitions are one hardened block, read from its views: synthesis takes tfb_link as a black box from its
# Liberty, the floorplan places its abstract and the GDS takes in its layout. The views are written from the
# partition's routed database and parasitics, one corner a session.
TOP_LINK_VIEWS ?= build/tfb_top/link
TOP_LINK_ODB ?= build/tfb_link/6_final.odb
TOP_LINK_SPEF ?= build/tfb_link/6_final.spef
TOP_LINK_GDS ?= build/tfb_link/6_final.gds
TOP_LINK_CORNERS := slow typ fast

tfb_top_RTL ?= $(filter-out rtl/tfb_link%,$(shell flow/lib/design_files.py designs/tfb_top.json))
tfb_top_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
tfb_top_SDC := sdc/tfb_top_clocks.sdc sdc/tfb_top_func.sdc
# The top routes in two stages, global (5_1_groute) and detailed (5_route), with a database between them.
tfb_top_ROUTE_INPUT := build/tfb_top/5_1_groute.odb
tfb_top_ROUTE_TCL := flow/tfb_top/detail_route.tcl
# A timing ECO on the routed database (5_2_eco: a shift-mode hold session, then the functional one) and antenna
# rounds (5_3_antenna) come between routing and the final database, and then a second ECO round (5_4_eco) on the
# extraction of that result, with its own antenna rounds (5_5_antenna), a clock balance on the routed core_clk tree
# (5_5_clock), and a third round (5_6_eco) that keeps the wires of the nets that it does not change, with its
# antenna rounds (5_7_antenna), and a fourth and a fifth like it (5_8_eco and 5_9_antenna, 5_10_eco and 5_11_antenna).
# Last, the rounds' repeaters that their legalization put far from their drivers go back beside them (5_12_repeaters,
# flow/tfb_top/eco_repeaters.tcl), with an antenna stage after it (5_13_antenna). The best of the results from the
# third round on, each timed on its own extraction, is selected (5_14_select); the detour stages and a sixth round
# follow (5_15 to 5_21, below), and the clock insertion trim (5_22_trim, 5_23_antenna) gives the final database.
tfb_top_FINAL_INPUT := build/tfb_top/5_23_antenna.odb
# The SRAM layouts reference bit-cell kit cells that the kit ships without layout.
tfb_top_GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(eval $(call block_flow,tfb_top))
tfb_top_MACRO_LEFS += $(TOP_LINK_VIEWS)/tfb_link.lef
tfb_top_MACRO_SLOW += $(TOP_LINK_VIEWS)/tfb_link_slow.lib
tfb_top_MACRO_FAST += $(TOP_LINK_VIEWS)/tfb_link_fast.lib
tfb_top_MACRO_GDS += $(TOP_LINK_GDS)

.PHONY: top-link-views top-synth top-floorplan top-place top-cts top-groute top-route top-eco top-antenna top-eco2 top-antenna2 \
    top-clock-balance top-eco3 top-antenna3 top-eco4 top-antenna4 top-eco5 top-antenna5 top-select top-detour top-final-select top-trim top-final top-gds \
    top-early top-picture
top-synth: tfb_top-synth
top-floorplan: tfb_top-floorplan
top-place: tfb_top-place
top-cts: tfb_top-cts
top-route: tfb_top-route
top-final: tfb_top-final
top-gds: tfb_top-gds
top-groute: build/tfb_top/5_1_groute.odb
top-eco: build/tfb_top/5_2_eco.odb
top-antenna: build/tfb_top/5_3_antenna.odb
top-eco2: build/tfb_top/5_4_eco.odb
top-antenna2: build/tfb_top/5_5_antenna.odb
top-clock-balance: build/tfb_top/5_5_clock.odb
top-eco3: build/tfb_top/5_6_eco.odb
top-antenna3: build/tfb_top/5_7_antenna.odb
top-eco4: build/tfb_top/5_8_eco.odb
top-antenna4: build/tfb_top/5_9_antenna.odb
top-eco5: build/tfb_top/5_10_eco.odb
top-antenna5: build/tfb_top/5_11_antenna.odb
top-repeaters: build/tfb_top/5_12_repeaters.odb
top-antenna6: build/tfb_top/5_13_antenna.odb
top-select: build/tfb_top/5_14_select.odb
top-detour: build/tfb_top/5_16_antenna.odb
top-final-select: build/tfb_top/5_21_select.odb
top-trim: build/tfb_top/5_23_antenna.measure.txt

# Every stage of the top runs on 12 threads, pinned so that a run repeats (8 before build 28).
$(foreach stage,1_synth.v 2_floorplan.odb 3_place.odb 4_cts.odb 5_1_groute.odb 5_route.odb 5_route.spef 5_2_eco.odb 5_3_antenna.odb 5_3_antenna.spef 5_4_eco.odb 5_5_antenna.odb 5_5_antenna.spef 5_5_clock.odb 5_5_clock.spef 5_6_eco.odb 5_7_antenna.odb 5_7_antenna.spef 5_8_eco.odb 5_9_antenna.odb 5_9_antenna.spef 5_10_eco.odb 5_11_antenna.odb 5_12_repeaters.odb 5_13_antenna.odb 5_21_select.spef 5_22_trim.odb 5_23_antenna.odb 5_23_antenna.spef 6_final.odb,build/tfb_top/$(stage)): THREADS := 12

# GLOBAL ROUTING
build/tfb_top/5_1_groute.stamp: build/tfb_top/4_cts.odb FORCE
	@$(STAMP) $@ build/tfb_top/4_cts.odb flow/tfb_top/global_route.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_1_groute.odb: build/tfb_top/5_1_groute.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/4_cts.odb STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/global_route.tcl > build/tfb_top/5_1_groute.log 2>&1 || \
	    { tail -20 build/tfb_top/5_1_groute.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_1_groute.log
	mv $@.new $@
	head -5 build/tfb_top/5_1_groute.timing.txt

# TIMING ECO
build/tfb_top/5_route_spef.stamp: build/tfb_top/5_route.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_route.odb flow/tfb_top/extract.tcl flow/tfb_top/net_names.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_route.spef: build/tfb_top/5_route_spef.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_route.odb STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/extract.tcl > build/tfb_top/5_route_extract.log 2>&1 || \
	    { tail -20 build/tfb_top/5_route_extract.log; exit 1; }
	mv $@.new $@

build/tfb_top/5_2_eco.stamp: build/tfb_top/5_route.spef FORCE
	@$(STAMP) $@ build/tfb_top/5_route.odb build/tfb_top/5_route.spef flow/tfb_top/eco.tcl flow/tfb_top/eco_route.tcl \
	    flow/tfb_top/eco_shift.tcl flow/tfb_top/place_input_buffers.tcl \
	    flow/tfb_top/corner_spef.tcl flow/tfb_top/net_names.tcl sdc/tfb_top_shift.sdc $(tfb_top_SCRIPTS)

build/tfb_top/5_2_eco.odb: build/tfb_top/5_2_eco.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_route.odb ECO_SPEF=build/tfb_top/5_route.spef STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/eco.tcl > build/tfb_top/5_2_eco.log 2>&1 || \
	    { tail -20 build/tfb_top/5_2_eco.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_2_eco.log
	mv $@.new $@
	head -5 build/tfb_top/5_2_eco_before.timing.txt

# ANTENNA ROUNDS
build/tfb_top/5_3_antenna.stamp: build/tfb_top/5_2_eco.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_2_eco.odb flow/tfb_top/antenna.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_3_antenna.odb: build/tfb_top/5_3_antenna.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_2_eco.odb STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/antenna.tcl > build/tfb_top/5_3_antenna.log 2>&1 || \
	    { tail -20 build/tfb_top/5_3_antenna.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_3_antenna.log
	mv $@.new $@

# SECOND ECO ROUND
# The same stage on the routed database of the first round and its antenna rounds, with that database's own
# extraction and 0.30 ns of setup margin (flow/tfb_top/eco.tcl).
build/tfb_top/5_3_antenna_spef.stamp: build/tfb_top/5_3_antenna.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_3_antenna.odb flow/tfb_top/extract.tcl flow/tfb_top/net_names.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_3_antenna.spef: build/tfb_top/5_3_antenna_spef.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_3_antenna.odb STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/extract.tcl > build/tfb_top/5_3_antenna_extract.log 2>&1 || \
	    { tail -20 build/tfb_top/5_3_antenna_extract.log; exit 1; }
	mv $@.new $@

build/tfb_top/5_4_eco.stamp: build/tfb_top/5_3_antenna.spef FORCE
	@$(STAMP) $@ build/tfb_top/5_3_antenna.odb build/tfb_top/5_3_antenna.spef flow/tfb_top/eco.tcl flow/tfb_top/eco_route.tcl \
	    flow/tfb_top/eco_shift.tcl flow/tfb_top/place_input_buffers.tcl flow/tfb_top/corner_spef.tcl flow/tfb_top/net_names.tcl sdc/tfb_top_shift.sdc \
	    $(tfb_top_SCRIPTS)

build/tfb_top/5_4_eco.odb: build/tfb_top/5_4_eco.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_3_antenna.odb ECO_SPEF=build/tfb_top/5_3_antenna.spef ECO_NAME=5_4_eco \
	    ECO_SETUP_MARGIN=0.30 STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/eco.tcl > build/tfb_top/5_4_eco.log 2>&1 || \
	    { tail -20 build/tfb_top/5_4_eco.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_4_eco.log
	mv $@.new $@
	head -5 build/tfb_top/5_4_eco_before.timing.txt

build/tfb_top/5_5_antenna.stamp: build/tfb_top/5_4_eco.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_4_eco.odb flow/tfb_top/antenna.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_5_antenna.odb: build/tfb_top/5_5_antenna.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_4_eco.odb ANTENNA_NAME=5_5_antenna STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/antenna.tcl > build/tfb_top/5_5_antenna.log 2>&1 || \
	    { tail -20 build/tfb_top/5_5_antenna.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_5_antenna.log
	mv $@.new $@

# CLOCK BALANCE
# On the routed database of the second round, after its antenna rounds, with that database's own extraction: delay
# buffers in front of the columns, branches, SRAMs and partitions whose core_clk sinks come early
# (flow/tfb_top/clock_balance.tcl).
# The first two rounds route every net again; the later rounds keep the wires of the nets that they do not change.
build/tfb_top/5_5_antenna_spef.stamp: build/tfb_top/5_5_antenna.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_5_antenna.odb flow/tfb_top/extract.tcl flow/tfb_top/net_names.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_5_antenna.spef: build/tfb_top/5_5_antenna_spef.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_5_antenna.odb STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/extract.tcl > build/tfb_top/5_5_antenna_extract.log 2>&1 || \
	    { tail -20 build/tfb_top/5_5_antenna_extract.log; exit 1; }
	mv $@.new $@

build/tfb_top/5_5_clock.stamp: build/tfb_top/5_5_antenna.spef FORCE
	@$(STAMP) $@ build/tfb_top/5_5_antenna.odb build/tfb_top/5_5_antenna.spef flow/tfb_top/clock_balance.tcl \
	    flow/tfb_top/eco_route.tcl flow/tfb_top/corner_spef.tcl flow/tfb_top/net_names.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_5_clock.odb: build/tfb_top/5_5_clock.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_5_antenna.odb ECO_SPEF=build/tfb_top/5_5_antenna.spef ECO_NAME=5_5_clock \
	    STAGE_OUTPUT=$@.new $(OPENROAD) flow/tfb_top/clock_balance.tcl > build/tfb_top/5_5_clock.log 2>&1 || \
	    { tail -20 build/tfb_top/5_5_clock.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_5_clock.log
	mv $@.new $@
	grep '^clock balance: \(columns, round 1\|balanced\)' build/tfb_top/5_5_clock.log

# THIRD ECO ROUND
# The same stage once more on the clock-balanced database, with its own extraction and 0.30 ns of setup margin; it
# keeps the wires of every net that it does not change (ECO_ROUTE_ALL=0, flow/tfb_top/eco_route.tcl).
build/tfb_top/5_5_clock_spef.stamp: build/tfb_top/5_5_clock.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_5_clock.odb flow/tfb_top/extract.tcl flow/tfb_top/net_names.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_5_clock.spef: build/tfb_top/5_5_clock_spef.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_5_clock.odb STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/extract.tcl > build/tfb_top/5_5_clock_extract.log 2>&1 || \
	    { tail -20 build/tfb_top/5_5_clock_extract.log; exit 1; }
	mv $@.new $@

build/tfb_top/5_6_eco.stamp: build/tfb_top/5_5_clock.spef FORCE
	@$(STAMP) $@ build/tfb_top/5_5_clock.odb build/tfb_top/5_5_clock.spef flow/tfb_top/eco.tcl flow/tfb_top/eco_route.tcl \
	    flow/tfb_top/eco_shift.tcl flow/tfb_top/place_input_buffers.tcl flow/tfb_top/corner_spef.tcl flow/tfb_top/net_names.tcl sdc/tfb_top_shift.sdc \
	    $(tfb_top_SCRIPTS)

build/tfb_top/5_6_eco.odb: build/tfb_top/5_6_eco.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_5_clock.odb ECO_SPEF=build/tfb_top/5_5_clock.spef ECO_NAME=5_6_eco \
	    ECO_SETUP_MARGIN=0.30 ECO_ROUTE_ALL=0 STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/eco.tcl > build/tfb_top/5_6_eco.log 2>&1 || \
	    { tail -20 build/tfb_top/5_6_eco.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_6_eco.log
	mv $@.new $@
	head -5 build/tfb_top/5_6_eco_before.timing.txt

build/tfb_top/5_7_antenna.stamp: build/tfb_top/5_6_eco.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_6_eco.odb flow/tfb_top/antenna.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_7_antenna.odb: build/tfb_top/5_7_antenna.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_6_eco.odb ANTENNA_NAME=5_7_antenna STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/antenna.tcl > build/tfb_top/5_7_antenna.log 2>&1 || \
	    { tail -20 build/tfb_top/5_7_antenna.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_7_antenna.log
	mv $@.new $@

# FOURTH ECO ROUND
# The third round's result read -1.261 ns of setup at sign-off on one net that the round itself had made: a nand4_1
# driving 0.211 pF to a repair buffer that legalization had put far from it (run top_signoff_8). A fourth round of the
# same kind repairs what the third one left, on the third round's extraction.
build/tfb_top/5_7_antenna_spef.stamp: build/tfb_top/5_7_antenna.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_7_antenna.odb flow/tfb_top/extract.tcl flow/tfb_top/net_names.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_7_antenna.spef: build/tfb_top/5_7_antenna_spef.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_7_antenna.odb STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/extract.tcl > build/tfb_top/5_7_antenna_extract.log 2>&1 || \
	    { tail -20 build/tfb_top/5_7_antenna_extract.log; exit 1; }
	mv $@.new $@

build/tfb_top/5_8_eco.stamp: build/tfb_top/5_7_antenna.measure.txt FORCE
	@$(STAMP) $@ build/tfb_top/5_7_antenna.odb build/tfb_top/5_7_antenna.spef build/tfb_top/5_7_antenna.measure.txt flow/tfb_top/eco.tcl flow/tfb_top/eco_route.tcl \
	    flow/tfb_top/eco_shift.tcl flow/tfb_top/place_input_buffers.tcl flow/tfb_top/corner_spef.tcl flow/tfb_top/net_names.tcl sdc/tfb_top_shift.sdc \
	    $(tfb_top_SCRIPTS)

build/tfb_top/5_8_eco.odb: build/tfb_top/5_8_eco.stamp
	if flow/tfb_top/select.py --clean build/tfb_top/5_7_antenna.measure.txt; then \
	    cp build/tfb_top/5_7_antenna.odb $@; \
	else \
	    $(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_7_antenna.odb ECO_SPEF=build/tfb_top/5_7_antenna.spef ECO_NAME=5_8_eco \
	        ECO_SETUP_MARGIN=0.30 ECO_ROUTE_ALL=0 STAGE_OUTPUT=$@.new \
	        $(OPENROAD) flow/tfb_top/eco.tcl > build/tfb_top/5_8_eco.log 2>&1 || \
	        { tail -20 build/tfb_top/5_8_eco.log; exit 1; }; \
	    flow/lib/check_log build/tfb_top/5_8_eco.log; \
	    mv $@.new $@; \
	    head -5 build/tfb_top/5_8_eco_before.timing.txt; \
	fi

build/tfb_top/5_9_antenna.stamp: build/tfb_top/5_8_eco.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_8_eco.odb flow/tfb_top/antenna.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_9_antenna.odb: build/tfb_top/5_9_antenna.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_8_eco.odb ANTENNA_NAME=5_9_antenna STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/antenna.tcl > build/tfb_top/5_9_antenna.log 2>&1 || \
	    { tail -20 build/tfb_top/5_9_antenna.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_9_antenna.log
	mv $@.new $@

# FIFTH ECO ROUND
# The fourth round's result missed setup at sign-off by 0.124 ns at slow on 4 endpoints (run top_signoff_9). The fifth
# round repairs them on the fourth round's extraction, with repeaters to loads from 400 um (flow/tfb_top/eco.tcl).
build/tfb_top/5_9_antenna_spef.stamp: build/tfb_top/5_9_antenna.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_9_antenna.odb flow/tfb_top/extract.tcl flow/tfb_top/net_names.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_9_antenna.spef: build/tfb_top/5_9_antenna_spef.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_9_antenna.odb STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/extract.tcl > build/tfb_top/5_9_antenna_extract.log 2>&1 || \
	    { tail -20 build/tfb_top/5_9_antenna_extract.log; exit 1; }
	mv $@.new $@

build/tfb_top/5_10_eco.stamp: build/tfb_top/5_9_antenna.measure.txt FORCE
	@$(STAMP) $@ build/tfb_top/5_9_antenna.odb build/tfb_top/5_9_antenna.spef build/tfb_top/5_9_antenna.measure.txt flow/tfb_top/eco.tcl flow/tfb_top/eco_route.tcl \
	    flow/tfb_top/eco_shift.tcl flow/tfb_top/place_input_buffers.tcl flow/tfb_top/corner_spef.tcl flow/tfb_top/net_names.tcl sdc/tfb_top_shift.sdc \
	    $(tfb_top_SCRIPTS)

build/tfb_top/5_10_eco.odb: build/tfb_top/5_10_eco.stamp
	if flow/tfb_top/select.py --clean build/tfb_top/5_9_antenna.measure.txt; then \
	    cp build/tfb_top/5_9_antenna.odb $@; \
	else \
	    $(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_9_antenna.odb ECO_SPEF=build/tfb_top/5_9_antenna.spef ECO_NAME=5_10_eco \
	        ECO_SETUP_MARGIN=0.30 ECO_ROUTE_ALL=0 ECO_FAR_GROUP_SPAN=400 STAGE_OUTPUT=$@.new \
	        $(OPENROAD) flow/tfb_top/eco.tcl > build/tfb_top/5_10_eco.log 2>&1 || \
	        { tail -20 build/tfb_top/5_10_eco.log; exit 1; }; \
	    flow/lib/check_log build/tfb_top/5_10_eco.log; \
	    mv $@.new $@; \
	    head -5 build/tfb_top/5_10_eco_before.timing.txt; \
	fi

build/tfb_top/5_11_antenna.stamp: build/tfb_top/5_10_eco.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_10_eco.odb flow/tfb_top/antenna.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_11_antenna.odb: build/tfb_top/5_11_antenna.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_10_eco.odb ANTENNA_NAME=5_11_antenna STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/antenna.tcl > build/tfb_top/5_11_antenna.log 2>&1 || \
	    { tail -20 build/tfb_top/5_11_antenna.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_11_antenna.log
	mv $@.new $@

build/tfb_top/5_12_repeaters.stamp: build/tfb_top/5_11_antenna.measure.txt FORCE
	@$(STAMP) $@ build/tfb_top/5_11_antenna.odb build/tfb_top/5_11_antenna.measure.txt flow/tfb_top/eco_repeaters.tcl flow/tfb_top/eco_route.tcl \
	    flow/tfb_top/net_names.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_12_repeaters.odb: build/tfb_top/5_12_repeaters.stamp
	if flow/tfb_top/select.py --clean build/tfb_top/5_11_antenna.measure.txt; then \
	    cp build/tfb_top/5_11_antenna.odb $@; \
	else \
	    $(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_11_antenna.odb ECO_NAME=5_12_repeaters STAGE_OUTPUT=$@.new \
	        $(OPENROAD) flow/tfb_top/eco_repeaters.tcl > build/tfb_top/5_12_repeaters.log 2>&1 || \
	        { tail -20 build/tfb_top/5_12_repeaters.log; exit 1; }; \
	    flow/lib/check_log build/tfb_top/5_12_repeaters.log; \
	    mv $@.new $@; \
	fi

build/tfb_top/5_13_antenna.stamp: build/tfb_top/5_12_repeaters.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_12_repeaters.odb flow/tfb_top/antenna.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_13_antenna.odb: build/tfb_top/5_13_antenna.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_12_repeaters.odb ANTENNA_NAME=5_13_antenna STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/antenna.tcl > build/tfb_top/5_13_antenna.log 2>&1 || \
	    { tail -20 build/tfb_top/5_13_antenna.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_13_antenna.log
	mv $@.new $@

# SELECTION OF THE FINAL DATABASE
# The late stages route their changed nets again among the kept wires of all others, and in the strip above the
# partitions the router can detour one of them. On build 28 the third round's result read -0.032 ns on its
# extraction, and the fourth round, the fifth and the repeater stage each left a detoured net behind (-2.015 ns,
# -0.785 ns, and -2.731 ns at sign-off on the last; runs top_eco_32, top_eco_33, top_signoff_11). So each result from
# the third round on is extracted and timed (flow/tfb_top/measure.tcl), and flow/tfb_top/select.py copies the best:
# clean slew, capacitance and hold first, then the worst setup slack. The fourth round, the fifth and the repeater
# stage are skipped, their output a copy of their input, when that input already meets setup, hold, slew and
# capacitance on its extraction.
# The repeater stage (5_12_repeaters, 5_13_antenna) is no longer a candidate: on build 29 it routed 1,579 nets again
# among the kept wires and its detailed routing still had 47 to 143 violations after 25 passes and 50 minutes (run
# top_eco_39), where the detour stages below reroute only the few nets that were detoured. Its targets (top-repeaters,
# top-antenna6) stay for trials and are not part of the build.
TOP_SELECT_CANDIDATES := 5_7_antenna 5_9_antenna 5_11_antenna

define top_extraction
build/tfb_top/$(1)_spef.stamp: build/tfb_top/$(1).odb FORCE
	@$$(STAMP) $$@ build/tfb_top/$(1).odb flow/tfb_top/extract.tcl flow/tfb_top/net_names.tcl $$(tfb_top_SCRIPTS)

build/tfb_top/$(1).spef: build/tfb_top/$(1)_spef.stamp
	$$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/$(1).odb STAGE_OUTPUT=$$@.new \
	    $$(OPENROAD) flow/tfb_top/extract.tcl > build/tfb_top/$(1)_extract.log 2>&1 || \
	    { tail -20 build/tfb_top/$(1)_extract.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach stage,5_11_antenna 5_13_antenna 5_14_select 5_16_antenna 5_18_antenna 5_20_antenna 5_21_select 5_23_antenna,$(eval $(call top_extraction,$(stage))))

define top_measure
build/tfb_top/$(1)_measure.stamp: build/tfb_top/$(1).spef FORCE
	@$$(STAMP) $$@ build/tfb_top/$(1).odb build/tfb_top/$(1).spef flow/tfb_top/measure.tcl flow/tfb_top/corner_spef.tcl \
	    flow/tfb_top/net_names.tcl $$(tfb_top_SCRIPTS)

build/tfb_top/$(1).measure.txt: build/tfb_top/$(1)_measure.stamp
	$$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/$(1).odb MEASURE_SPEF=build/tfb_top/$(1).spef ECO_NAME=$(1)_measure \
	    STAGE_OUTPUT=$$@.new $$(OPENROAD) flow/tfb_top/measure.tcl > build/tfb_top/$(1)_measure.log 2>&1 || \
	    { tail -20 build/tfb_top/$(1)_measure.log; exit 1; }
	flow/lib/check_log build/tfb_top/$(1)_measure.log
	rm -f build/tfb_top/$(1)_measure_slow.spef build/tfb_top/$(1)_measure_fast.spef
	mv $$@.new $$@
endef
$(foreach stage,$(TOP_SELECT_CANDIDATES) 5_16_antenna 5_20_antenna 5_23_antenna,$(eval $(call top_measure,$(stage))))

TOP_SELECT_MEASURES := $(foreach stage,$(TOP_SELECT_CANDIDATES),build/tfb_top/$(stage).measure.txt)

build/tfb_top/5_14_select.stamp: $(TOP_SELECT_MEASURES) FORCE
	@$(STAMP) $@ $(foreach stage,$(TOP_SELECT_CANDIDATES),build/tfb_top/$(stage).odb) $(TOP_SELECT_MEASURES) \
	    flow/tfb_top/select.py

build/tfb_top/5_14_select.odb: build/tfb_top/5_14_select.stamp
	flow/tfb_top/select.py $@ $(foreach stage,$(TOP_SELECT_CANDIDATES),build/tfb_top/$(stage).odb \
	    build/tfb_top/$(stage).measure.txt) | tee build/tfb_top/5_14_select.log

# DETOURED NETS, ONE MORE ROUND, DETOURED NETS AGAIN
# The selected result's worst paths ran through the few nets that its round had routed again far round the full
# tracks of the strip above the partitions (build 29: four nets of the third round, 3 to 40 times their earlier
# capacitance, holding its worst path at -0.752 ns on its extraction). flow/tfb_top/detour.tcl routes such nets again
# on their short paths, without the global router's extra iterations; on the third round's result it took the
# worst path to -0.238 ns and cleared every slew miss, and no net was detoured again (run top_detour_1). Routing all
# of a round's 306 nets that way did not converge (1,009 and 485 violations left after 16 and 24 passes, runs
# top_eco_40 and top_eco_41), so only the detoured nets on failing or near-failing paths go this way. One more ECO
# round then repairs what is left on the extraction, and the nets that it detours are routed again the same way.
define top_detour
build/tfb_top/$(2).stamp: build/tfb_top/$(1).spef FORCE
	@$$(STAMP) $$@ build/tfb_top/$(1).odb build/tfb_top/$(1).spef flow/tfb_top/detour.tcl flow/tfb_top/detour_nets.py \
	    flow/tfb_top/corner_spef.tcl flow/tfb_top/net_names.tcl $$(tfb_top_SCRIPTS)

# A detour stage whose detailed routing ends with violations keeps its input: on build 29 the second one routed a
# clock-gate enable net among the SRAMs' supply straps and left 13 shorts on Metal5 after 48 passes (run
# top_detour_3), and its antenna stage found no antenna to repair, so they reached the final database.
build/tfb_top/$(2).odb: build/tfb_top/$(2).stamp
	rm -f build/tfb_top/$(2).drc.rpt
	$$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/$(1).odb DETOUR_SPEF=build/tfb_top/$(1).spef ECO_NAME=$(2) \
	    STAGE_OUTPUT=$$@.new $$(OPENROAD) flow/tfb_top/detour.tcl > build/tfb_top/$(2).log 2>&1 || \
	    { tail -20 build/tfb_top/$(2).log; exit 1; }
	flow/lib/check_log build/tfb_top/$(2).log
	rm -f build/tfb_top/$(2)_slow.spef build/tfb_top/$(2)_fast.spef
	if [ -f build/tfb_top/$(2).drc.rpt ] && grep -q "violation type" build/tfb_top/$(2).drc.rpt; then \
	    echo "detour: $$$$(grep -c 'violation type' build/tfb_top/$(2).drc.rpt) violations left, $(2) keeps its input"; \
	    rm $$@.new; cp build/tfb_top/$(1).odb $$@; \
	else \
	    mv $$@.new $$@; \
	fi

build/tfb_top/$(3).stamp: build/tfb_top/$(2).odb FORCE
	@$$(STAMP) $$@ build/tfb_top/$(2).odb flow/tfb_top/antenna.tcl $$(tfb_top_SCRIPTS)

build/tfb_top/$(3).odb: build/tfb_top/$(3).stamp
	$$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/$(2).odb ANTENNA_NAME=$(3) STAGE_OUTPUT=$$@.new \
	    $$(OPENROAD) flow/tfb_top/antenna.tcl > build/tfb_top/$(3).log 2>&1 || \
	    { tail -20 build/tfb_top/$(3).log; exit 1; }
	flow/lib/check_log build/tfb_top/$(3).log
	mv $$@.new $$@
endef
$(eval $(call top_detour,5_14_select,5_15_detour,5_16_antenna))
$(eval $(call top_detour,5_18_antenna,5_19_detour,5_20_antenna))

build/tfb_top/5_17_eco.stamp: build/tfb_top/5_16_antenna.measure.txt FORCE
	@$(STAMP) $@ build/tfb_top/5_16_antenna.odb build/tfb_top/5_16_antenna.spef build/tfb_top/5_16_antenna.measure.txt \
	    flow/tfb_top/eco.tcl flow/tfb_top/eco_route.tcl flow/tfb_top/eco_shift.tcl flow/tfb_top/place_input_buffers.tcl \
	    flow/tfb_top/corner_spef.tcl flow/tfb_top/net_names.tcl sdc/tfb_top_shift.sdc $(tfb_top_SCRIPTS)

build/tfb_top/5_17_eco.odb: build/tfb_top/5_17_eco.stamp
	if flow/tfb_top/select.py --clean build/tfb_top/5_16_antenna.measure.txt; then \
	    cp build/tfb_top/5_16_antenna.odb $@; \
	else \
	    $(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_16_antenna.odb ECO_SPEF=build/tfb_top/5_16_antenna.spef ECO_NAME=5_17_eco \
	        ECO_SETUP_MARGIN=0.30 ECO_ROUTE_ALL=0 STAGE_OUTPUT=$@.new \
	        $(OPENROAD) flow/tfb_top/eco.tcl > build/tfb_top/5_17_eco.log 2>&1 || \
	        { tail -20 build/tfb_top/5_17_eco.log; exit 1; }; \
	    flow/lib/check_log build/tfb_top/5_17_eco.log; \
	    mv $@.new $@; \
	    head -5 build/tfb_top/5_17_eco_before.timing.txt; \
	fi

build/tfb_top/5_18_antenna.stamp: build/tfb_top/5_17_eco.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_17_eco.odb flow/tfb_top/antenna.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_18_antenna.odb: build/tfb_top/5_18_antenna.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_17_eco.odb ANTENNA_NAME=5_18_antenna STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/antenna.tcl > build/tfb_top/5_18_antenna.log 2>&1 || \
	    { tail -20 build/tfb_top/5_18_antenna.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_18_antenna.log
	mv $@.new $@

# The final database is the better of the two detour stages' results, by the rule of 5_14_select.
build/tfb_top/5_21_select.stamp: build/tfb_top/5_16_antenna.measure.txt build/tfb_top/5_20_antenna.measure.txt FORCE
	@$(STAMP) $@ build/tfb_top/5_16_antenna.odb build/tfb_top/5_16_antenna.measure.txt build/tfb_top/5_20_antenna.odb \
	    build/tfb_top/5_20_antenna.measure.txt flow/tfb_top/select.py

build/tfb_top/5_21_select.odb: build/tfb_top/5_21_select.stamp
	flow/tfb_top/select.py $@ build/tfb_top/5_16_antenna.odb build/tfb_top/5_16_antenna.measure.txt \
	    build/tfb_top/5_20_antenna.odb build/tfb_top/5_20_antenna.measure.txt | tee build/tfb_top/5_21_select.log

# CLOCK INSERTION TRIM
# On build 29 the latest core_clk sink, a register of u_link2, arrived at 5.100 ns at slow against the specification's
# 5.1 ns (run top_sta_9). flow/tfb_top/clock_trim.tcl takes delay buffers out of the partitions' branch while their
# latest sink is above 4.7 ns midway between early and late (about 4.98 ns late), and makes buf_8 of the weak buffers
# on the paths into the partitions that this costs. A trim whose detailed routing ends with violations keeps its
# input, as the detour stages do. Its antenna stage (5_23_antenna) gives the final database.
build/tfb_top/5_22_trim.stamp: build/tfb_top/5_21_select.spef FORCE
	@$(STAMP) $@ build/tfb_top/5_21_select.odb build/tfb_top/5_21_select.spef flow/tfb_top/clock_trim.tcl \
	    flow/tfb_top/corner_spef.tcl flow/tfb_top/net_names.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_22_trim.odb: build/tfb_top/5_22_trim.stamp
	rm -f build/tfb_top/5_22_trim.drc.rpt
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_21_select.odb TRIM_SPEF=build/tfb_top/5_21_select.spef ECO_NAME=5_22_trim \
	    STAGE_OUTPUT=$@.new $(OPENROAD) flow/tfb_top/clock_trim.tcl > build/tfb_top/5_22_trim.log 2>&1 || \
	    { tail -20 build/tfb_top/5_22_trim.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_22_trim.log
	rm -f build/tfb_top/5_22_trim_slow.spef build/tfb_top/5_22_trim_fast.spef
	if [ -f build/tfb_top/5_22_trim.drc.rpt ] && grep -q "violation type" build/tfb_top/5_22_trim.drc.rpt; then \
	    echo "trim: $$(grep -c 'violation type' build/tfb_top/5_22_trim.drc.rpt) violations left, 5_22_trim keeps its input"; \
	    rm $@.new; cp build/tfb_top/5_21_select.odb $@; \
	else \
	    mv $@.new $@; \
	fi

build/tfb_top/5_23_antenna.stamp: build/tfb_top/5_22_trim.odb FORCE
	@$(STAMP) $@ build/tfb_top/5_22_trim.odb flow/tfb_top/antenna.tcl $(tfb_top_SCRIPTS)

build/tfb_top/5_23_antenna.odb: build/tfb_top/5_23_antenna.stamp
	$(tfb_top_ENV) STAGE_INPUT=build/tfb_top/5_22_trim.odb ANTENNA_NAME=5_23_antenna STAGE_OUTPUT=$@.new \
	    $(OPENROAD) flow/tfb_top/antenna.tcl > build/tfb_top/5_23_antenna.log 2>&1 || \
	    { tail -20 build/tfb_top/5_23_antenna.log; exit 1; }
	flow/lib/check_log build/tfb_top/5_23_antenna.log
	mv $@.new $@

# PARTITION VIEWS
top-link-views: $(TOP_LINK_VIEWS)/tfb_link.lef

$(TOP_LINK_VIEWS)/views.stamp: $(TOP_LINK_ODB) $(TOP_LINK_SPEF) FORCE
	@$(STAMP) $@ $(TOP_LINK_ODB) $(TOP_LINK_SPEF) flow/tfb_top/link_views.tcl sdc/tfb_link.sdc

$(TOP_LINK_VIEWS)/tfb_link.lef: $(TOP_LINK_VIEWS)/views.stamp
	for corner in $(TOP_LINK_CORNERS); do \
	    CORNER=$$corner LINK_ODB=$(TOP_LINK_ODB) LINK_SPEF=$(TOP_LINK_SPEF) VIEW_DIR=$(TOP_LINK_VIEWS) \
	        $(OPENROAD) flow/tfb_top/link_views.tcl > $(TOP_LINK_VIEWS)/$$corner.log 2>&1 || \
	        { tail -20 $(TOP_LINK_VIEWS)/$$corner.log; exit 1; }; \
	done

$(foreach corner,$(TOP_LINK_CORNERS),$(TOP_LINK_VIEWS)/tfb_link_$(corner).lib): $(TOP_LINK_VIEWS)/tfb_link.lef

build/tfb_top/1_synth.stamp: $(TOP_LINK_VIEWS)/tfb_link_slow.lib
build/tfb_top/2_floorplan.stamp: $(TOP_LINK_VIEWS)/tfb_link.lef $(TOP_LINK_VIEWS)/tfb_link_fast.lib

# EARLY SIGN-OFF
top-early: build/tfb_top/1_synth.v
	signoff run signoff/tfb_top.toml --early build/tfb_top/1_synth.v --out build/tfb_top/early

# PICTURE
top-picture: build/tfb_top/3_place.png

build/tfb_top/3_place.png: build/tfb_top/3_place.odb flow/tfb_top/picture.tcl flow/tfb_top/picture.py
	PICTURE_ODB=$< PICTURE_BOXES=build/tfb_top/3_place.boxes $(OPENROAD) flow/tfb_top/picture.tcl > /dev/null
	PICTURE_BOXES=build/tfb_top/3_place.boxes PICTURE_PNG=$@ klayout -zz -r flow/tfb_top/picture.py
