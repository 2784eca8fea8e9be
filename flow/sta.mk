# OWN TIMING AND GRID CHECKS
# Each check runs on the newest database of each level, and on sign-off's netlist and parasitics of a level once
# sign-off has extracted it. Reports go to build/sta.
STA_DIR ?= build/sta
STA := sta -no_init -no_splash -exit -threads $(THREADS)
STA_CORNERS := slow fast
LINK_SIGNOFF ?= build/signoff/tfb_link
TOP_SIGNOFF ?= build/signoff/tfb_top
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
PYTHON ?= python3

newest_stage = $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts 3_place,build/$(1)/$(stage).odb)))
LINK_ODB ?= $(call newest_stage,tfb_link)
TOP_ODB ?= $(call newest_stage,tfb_top)

# A database from the clock tree stage on has a tree.
has_tree = $(if $(filter %/3_place.odb,$(1)),,$(if $(1),1))
FLAT_TREE ?= $(if $(call has_tree,$(LINK_ODB)),$(if $(call has_tree,$(TOP_ODB)),both,link),none)

# NETLISTS AND PARASITICS
# A level is read from sign-off's netlist and parasitics once sign-off has extracted it, from the flow's final netlist
# and parasitics (one nominal extraction for both corners) once it is routed, and before that from a netlist written
# from its database, with the clock stage's estimates or without parasitics. The netlist always comes with its SPEF,
# so that the names match.
signoff_spef = $(wildcard $(2)/parasitics/$(SIGNOFF_CORNER_$(1)).spef)
flow_final = $(if $(filter build/$(1)/6_final.odb,$(2)),$(wildcard build/$(1)/6_final.v),)
level_netlist = $(if $(call signoff_spef,slow,$(3)),$(3)/layout/final.v,$(or $(call flow_final,$(1),$(2)),$(STA_DIR)/views/$(1).v))
level_spef = $(or $(call signoff_spef,$(4),$(3)),$(if $(call flow_final,$(1),$(2)),$(wildcard build/$(1)/6_final.spef)),$(call tree_spef,$(1),$(2),$(4)))

# The clock tree stage writes its placement estimates of each corner, which stand in for a SPEF until routing.
tree_spef = $(if $(filter build/$(1)/4_cts.odb,$(2)),$(wildcard build/$(1)/4_cts_$(3).spef))

LINK_NETLIST ?= $(call level_netlist,tfb_link,$(LINK_ODB),$(LINK_SIGNOFF))
TOP_NETLIST ?= $(call level_netlist,tfb_top,$(TOP_ODB),$(TOP_SIGNOFF))

flat_env = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TREE=$(FLAT_TREE) LINK_NETLIST=$(LINK_NETLIST) \
    TOP_NETLIST=$(TOP_NETLIST) LINK_SPEF=$(call level_spef,tfb_link,$(LINK_ODB),$(LINK_SIGNOFF),$(1)) \
    TOP_SPEF=$(call level_spef,tfb_top,$(TOP_ODB),$(TOP_SIGNOFF),$(1))

.PHONY: sta-views sta-checks sta-checks-fails gray-report gray-report-fails flat-timing flat-timing-fails \
    clock-report clock-report-fails link-inputs link-inputs-fails em-check em-check-fails

sta-views:
	@test -n "$(LINK_ODB)" -a -n "$(TOP_ODB)" || { echo "sta: no placed database of tfb_link and tfb_top"; exit 1; }
	@echo "sta: tfb_link from $(LINK_ODB), tfb_top from $(TOP_ODB), clock trees $(FLAT_TREE)"
	mkdir -p $(STA_DIR)/views
	$(foreach level,tfb_link:$(LINK_ODB):$(LINK_NETLIST) tfb_top:$(TOP_ODB):$(TOP_NETLIST),\
	    $(if $(filter $(STA_DIR)/views/%,$(word 3,$(subst :, ,$(level)))),\
	    LEVEL=$(word 1,$(subst :, ,$(level))) LEVEL_ODB=$(word 2,$(subst :, ,$(level))) VIEW_DIR=$(STA_DIR)/views \
	        $(OPENROAD) scripts/level_views.tcl > $(STA_DIR)/views/$(word 1,$(subst :, ,$(level))).log 2>&1;))
	@echo "sta: netlists $(LINK_NETLIST) $(TOP_NETLIST)"

sta-checks:
	status=0; for check in gray-report flat-timing clock-report link-inputs em-check; do \
	    $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

sta-checks-fails: gray-report-fails flat-timing-fails clock-report-fails link-inputs-fails em-check-fails

# GRAY-BUS REPORT
# One flat session for each corner, with both levels' netlists and parasitics as the flat checks read them, so that
# each of u_link0 to u_link3 is timed in its place in the top. The corners' reports together are the Gray-bus report
# of the hand-off, which must end each corner with its verdict.
GRAY_REPORT := $(STA_DIR)/gray_report.txt

gray_run = $(call flat_env,$(1),func) $(3) GRAY_REPORT=$(2) $(STA) scripts/gray_report.tcl > $(2:.txt=.log) 2>&1

gray-report: sta-views
	mkdir -p $(STA_DIR)/gray
	rm -f $(GRAY_REPORT) $(foreach corner,$(STA_CORNERS),$(STA_DIR)/gray/gray_$(corner).txt)
	status=0; \
	$(foreach corner,$(STA_CORNERS),\
	    $(call gray_run,$(corner),$(STA_DIR)/gray/gray_$(corner).txt) || status=1; \
	    grep -h '^PASS\|^FAIL' $(STA_DIR)/gray/gray_$(corner).txt || { tail -5 $(STA_DIR)/gray/gray_$(corner).log; status=1; };) \
	cat $(foreach corner,$(STA_CORNERS),$(STA_DIR)/gray/gray_$(corner).txt) > $(GRAY_REPORT) || status=1; \
	for corner in $(STA_CORNERS); do \
	    grep -q "^PASS gray $$corner: \|^FAIL gray $$corner: " $(GRAY_REPORT) || \
	        { echo "FAIL gray: no verdict for corner $$corner in $(GRAY_REPORT)"; status=1; }; \
	done; \
	echo "gray: report $(GRAY_REPORT)"; \
	exit $$status

# Two delay cells ahead of the first stage of write pointer bit 2, in the partition's netlist, must break the spread
# of that bus in every copy while its delay stays within the bound.
gray-report-fails: sta-views
	@test -n "$(LINK_ODB)" || { echo "gray: no database of tfb_link"; exit 1; }
	mkdir -p $(STA_DIR)/cases/gray_detour
	DETOUR_INPUT=$(LINK_ODB) DETOUR_OUTPUT=$(STA_DIR)/cases/tfb_link_gray_detour.odb \
	    $(OPENROAD) tests/cases/gray_detour.tcl > $(STA_DIR)/cases/gray_detour.log 2>&1
	LEVEL=tfb_link LEVEL_ODB=$(STA_DIR)/cases/tfb_link_gray_detour.odb VIEW_DIR=$(STA_DIR)/cases/gray_detour \
	    $(OPENROAD) scripts/level_views.tcl >> $(STA_DIR)/cases/gray_detour.log 2>&1
	! $(call gray_run,slow,$(STA_DIR)/cases/gray_detour_report.txt,LINK_NETLIST=$(STA_DIR)/cases/gray_detour/tfb_link.v LINK_SPEF=)
	grep 'FAIL gray slow: .*u_link0 write pointer worst bit 2: delay [0-3]\.[0-9]* ns (limit 4.0), spread 1\.[0-9]* ns' \
	    $(STA_DIR)/cases/gray_detour_report.txt

# FLAT TIMING
flat-timing: sta-views
	mkdir -p $(STA_DIR)/flat
	status=0; \
	$(foreach mode,func shift,$(foreach corner,$(STA_CORNERS),\
	    $(call flat_env,$(corner),$(mode)) FLAT_REPORT=$(STA_DIR)/flat/$(mode)_$(corner).txt \
	        $(STA) scripts/flat_timing.tcl > $(STA_DIR)/flat/$(mode)_$(corner).log 2>&1 || status=1; \
	    grep -h '^PASS\|^FAIL' $(STA_DIR)/flat/$(mode)_$(corner).log || { tail -5 $(STA_DIR)/flat/$(mode)_$(corner).log; status=1; };)) \
	exit $$status

# Twelve delay cells ahead of u_link2/wr_gnt in the top must show as a setup miss inside u_link2.
flat-timing-fails: sta-views
	mkdir -p $(STA_DIR)/cases/flat_detour
	DETOUR_INPUT=$(TOP_ODB) DETOUR_OUTPUT=$(STA_DIR)/cases/tfb_top_flat_detour.odb DETOUR_LINK_LIB=$(TOP_LINK_VIEWS)/tfb_link_slow.lib \
	    $(OPENROAD) tests/cases/flat_detour.tcl > $(STA_DIR)/cases/flat_detour.log 2>&1
	LEVEL=tfb_top LEVEL_ODB=$(STA_DIR)/cases/tfb_top_flat_detour.odb VIEW_DIR=$(STA_DIR)/cases/flat_detour \
	    $(OPENROAD) scripts/level_views.tcl >> $(STA_DIR)/cases/flat_detour.log 2>&1
	! $(call flat_env,slow,func) TOP_NETLIST=$(STA_DIR)/cases/flat_detour/tfb_top.v TOP_SPEF= LINK_SPEF= \
	    FLAT_REPORT=$(STA_DIR)/cases/flat_detour.txt $(STA) scripts/flat_timing.tcl > $(STA_DIR)/cases/flat_detour_sta.log 2>&1
	grep 'FAIL flat func slow: .*setup WNS -' $(STA_DIR)/cases/flat_detour_sta.log
	grep -m1 '^u_link2/.*VIOLATED' $(STA_DIR)/cases/flat_detour.txt

# CLOCK REPORT
# The reports are also the clock-tree reports of the hand-off.
clock-report: sta-views
	mkdir -p $(STA_DIR)/clock
	status=0; \
	$(foreach corner,$(STA_CORNERS),\
	    $(call flat_env,$(corner),func) CLOCK_REPORT=$(STA_DIR)/clock/clock_tree_$(corner).txt \
	        $(STA) scripts/clock_report.tcl > $(STA_DIR)/clock/clock_tree_$(corner).log 2>&1 || status=1; \
	    grep -h '^PASS\|^FAIL' $(STA_DIR)/clock/clock_tree_$(corner).txt || { tail -5 $(STA_DIR)/clock/clock_tree_$(corner).log; status=1; };) \
	exit $$status

# The input register of rx_data[5] clocked from the root of the rx tree (an early branch) must break the rx skew.
$(STA_DIR)/cases/early_branch/tfb_link.v: FORCE
	@test -n "$(LINK_ODB)" || { echo "sta: no database of tfb_link"; exit 1; }
	mkdir -p $(STA_DIR)/cases/early_branch
	BRANCH_INPUT=$(LINK_ODB) BRANCH_OUTPUT=$(STA_DIR)/cases/tfb_link_early_branch.odb \
	    $(OPENROAD) tests/cases/early_rx_branch.tcl > $(STA_DIR)/cases/early_branch.log 2>&1
	LEVEL=tfb_link LEVEL_ODB=$(STA_DIR)/cases/tfb_link_early_branch.odb VIEW_DIR=$(STA_DIR)/cases/early_branch \
	    $(OPENROAD) scripts/level_views.tcl >> $(STA_DIR)/cases/early_branch.log 2>&1

clock-report-fails: sta-views $(STA_DIR)/cases/early_branch/tfb_link.v
	! $(call flat_env,slow,func) LINK_NETLIST=$(STA_DIR)/cases/early_branch/tfb_link.v TOP_SPEF= LINK_SPEF= \
	    CLOCK_REPORT=$(STA_DIR)/cases/early_branch_clock.txt $(STA) scripts/clock_report.tcl > $(STA_DIR)/cases/early_branch_clock.log 2>&1
	grep 'FAIL clocks slow: .*rx_clk0 skew' $(STA_DIR)/cases/early_branch_clock.txt

# LINK INPUTS
link-inputs: sta-views
	mkdir -p $(STA_DIR)/link
	status=0; \
	$(foreach corner,$(STA_CORNERS),\
	    $(call flat_env,$(corner),func) LINK_REPORT=$(STA_DIR)/link/link_inputs_$(corner).txt \
	        $(STA) scripts/link_inputs.tcl > $(STA_DIR)/link/link_inputs_$(corner).log 2>&1 || status=1; \
	    grep -h '^PASS\|^FAIL' $(STA_DIR)/link/link_inputs_$(corner).txt || { tail -5 $(STA_DIR)/link/link_inputs_$(corner).log; status=1; };) \
	exit $$status

# The same early branch must show as an input register off the balanced tree.
link-inputs-fails: sta-views $(STA_DIR)/cases/early_branch/tfb_link.v
	! $(call flat_env,slow,func) LINK_NETLIST=$(STA_DIR)/cases/early_branch/tfb_link.v TOP_SPEF= LINK_SPEF= \
	    LINK_REPORT=$(STA_DIR)/cases/early_branch_link.txt $(STA) scripts/link_inputs.tcl > $(STA_DIR)/cases/early_branch_link.log 2>&1
	grep 'FAIL link inputs slow: link 0: 1 input registers off the balanced tree' $(STA_DIR)/cases/early_branch_link.txt

# ELECTROMIGRATION
# Currents of each level's IR run in sign-off, against the wires and vias of the database that it judged.
em-check:
	mkdir -p $(STA_DIR)/em
	status=0; for level in tfb_link:$(LINK_SIGNOFF) tfb_top:$(TOP_SIGNOFF); do \
	    name=$${level%%:*}; out=$${level#*:}; \
	    if ! ls $$out/ir/*.current.csv > /dev/null 2>&1 || ! test -f build/$$name/6_final.odb; then \
	        echo "FAIL em $$name: no build/$$name/6_final.odb or $$out/ir/*.current.csv (sign-off's ir check has not run)"; \
	        status=1; continue; fi; \
	    EM_ODB=build/$$name/6_final.odb EM_SHAPES=$(STA_DIR)/em/$$name.shapes.tsv \
	        $(OPENROAD) scripts/em_shapes.tcl > $(STA_DIR)/em/$$name.log 2>&1 || { tail -5 $(STA_DIR)/em/$$name.log; status=1; continue; }; \
	    $(PYTHON) scripts/em_check.py --lef $(TECH_LEF) --shapes $(STA_DIR)/em/$$name.shapes.tsv \
	        --report $(STA_DIR)/em/$$name.txt $$out/ir/*.current.csv | tail -1 | sed "s/ em:/ em $$name:/" || status=1; \
	done; exit $$status

# A strap over its limit, and a row on no wire, must each fail.
em-check-fails:
	mkdir -p $(STA_DIR)
	! $(PYTHON) scripts/em_check.py --lef $(TECH_LEF) --shapes tests/cases/em_over_limit/shapes.tsv \
	    tests/cases/em_over_limit/VDD.current.csv > $(STA_DIR)/em_over_limit.log 2>&1
	grep 'FAIL em: .* 1 layers over' $(STA_DIR)/em_over_limit.log
	! $(PYTHON) scripts/em_check.py --lef $(TECH_LEF) --shapes tests/cases/em_unmatched/shapes.tsv \
	    tests/cases/em_unmatched/VDD.current.csv > $(STA_DIR)/em_unmatched.log 2>&1
	grep 'FAIL em: .* 1 rows unmatched' $(STA_DIR)/em_unmatched.log
