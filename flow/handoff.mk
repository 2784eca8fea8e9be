# HAND-OFF
# What chip integration takes, in build/handoff: for each level its GDS, LEF, Liberty at each corner, final netlist,
# SPEF of each corner and SDC of each mode, then the clock-tree and Gray-bus reports and a manifest. The partition's
# LEF and Liberty are the views that the top was built and signed off with.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_RUN ?= handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
SIGNOFF_CORNER_typ := typ_1p20V_25C
tfb_link_SIGNOFF = $(LINK_SIGNOFF)
tfb_top_SIGNOFF = $(TOP_SIGNOFF)
tfb_top_MACRO_TYP = $(foreach macro,$(tfb_top_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib) \
    $(TOP_LINK_VIEWS)/tfb_link_typ.lib

# The hand-off reads the final stage of each level, so make builds through every stage before it. HANDOFF_AS_FOUND=1
# takes the databases in build/ as they are, and the manifest then names no commit for them. Its files then have no
# prerequisites, so it starts from an empty HANDOFF_DIR; the manifest fails on any copy that differs from its source.
HANDOFF_AS_FOUND ?=
handoff_input = $(if $(HANDOFF_AS_FOUND),,$(1))

# Parasitics and netlist are read as the timing checks read them (flow/sta.mk): sign-off's extraction of each corner
# once sign-off has extracted the level, with its netlist, and otherwise the flow's nominal extraction at every corner.
handoff_spef = $(or $(call signoff_spef,$(2),$($(1)_SIGNOFF)),build/$(1)/6_final.spef)
handoff_netlist = $(if $(call signoff_spef,slow,$($(1)_SIGNOFF)),$($(1)_SIGNOFF)/layout/final.v,build/$(1)/6_final.v)

# Constraints of each level and mode; the partition's SDC picks its mode from SIGNOFF_MODE.
tfb_link_mode_sdc = sdc/tfb_link.sdc
tfb_top_mode_sdc = sdc/tfb_top_clocks.sdc sdc/tfb_top_$(1).sdc

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_LINK_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tfb_link/tfb_link_$(corner).lib)
HANDOFF_TOP_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_DIR)/tfb_top/tfb_top_$(mode)_$(corner).lib))
HANDOFF_FILES = $(call handoff_files,tfb_link) $(HANDOFF_LINK_LIBS) $(call handoff_files,tfb_top) $(HANDOFF_TOP_LIBS)

.PHONY: handoff handoff-reports handoff-fails

# The manifest names the run (HANDOFF_RUN, and tfb_link_RUN and tfb_top_RUN for the final stages, as runs/ names
# them) and the commit that made each file.
tfb_link_RUN ?=
tfb_top_RUN ?=

handoff: $(HANDOFF_FILES) handoff-reports
	$(PYTHON) flow/lib/manifest.py --dir $(HANDOFF_DIR) --run $(HANDOFF_RUN) $(if $(HANDOFF_AS_FOUND),--as-found) \
	    --signoff $(LINK_SIGNOFF) --signoff $(TOP_SIGNOFF) \
	    $(foreach level,tfb_link tfb_top,$(if $($(level)_RUN),--level-run $(level)=$($(level)_RUN)) \
	        --copy $(level)/$(level).gds=build/$(level)/6_final.gds \
	        --copy $(level)/$(level).v=$(call handoff_netlist,$(level)) \
	        $(foreach corner,$(HANDOFF_CORNERS),\
	            --copy $(level)/$(level)_$(corner).spef=$(call handoff_spef,$(level),$(corner)))) \
	    $(foreach file,tfb_link.lef $(notdir $(HANDOFF_LINK_LIBS)),--copy tfb_link/$(file)=$(TOP_LINK_VIEWS)/$(file)) \
	    --made "*.sdc=flow/lib/views.tcl, write_sdc after the slow corner's extraction" \
	    --made "tfb_top/tfb_top.lef=flow/lib/views.tcl, functional mode at slow" \
	    --made "tfb_top/*.lib=flow/lib/views.tcl, one session for each mode and corner" \
	    --made "reports/clock_tree_*=make clock-report (scripts/clock_report.tcl)" \
	    --made "reports/gray_*=make gray-report (scripts/gray_report.tcl)" > $(HANDOFF_DIR)/manifest.txt.new
	mv $(HANDOFF_DIR)/manifest.txt.new $(HANDOFF_DIR)/manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt

# HANDOFF OF EACH LEVEL
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call handoff_input,build/$(1)/6_final.gds)
	mkdir -p $$(@D)
	cp build/$(1)/6_final.gds $$@

# Sign-off's extraction is handed off only with the very database that sign-off extracted.
$(HANDOFF_DIR)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) &: \
    $(call handoff_input,build/$(1)/6_final.odb)
	mkdir -p $$(@D)
	$(if $(call signoff_spef,slow,$($(1)_SIGNOFF)),cmp -s $($(1)_SIGNOFF)/layout/final.odb build/$(1)/6_final.odb || \
	    { echo "handoff: $($(1)_SIGNOFF) extracted another database than build/$(1)/6_final.odb"; exit 1; })
	cp $(call handoff_netlist,$(1)) $(HANDOFF_DIR)/$(1)/$(1).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef,$(1),$(corner)) $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef;)

# One session for each mode, at the slow corner with its extraction.
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/$(1)_slow.spef flow/lib/views.tcl $(wildcard sdc/$(1)*.sdc)
	mkdir -p $(HANDOFF_WORK)
	$$($(1)_ENV) SDC="$$(call $(1)_mode_sdc,$$*)" SIGNOFF_MODE=$$* CORNER=slow STAGE_INPUT=build/$(1)/6_final.odb \
	    VIEW_SPEF=$$< VIEW_SDC=$$@.new VIEW_DIR=$(HANDOFF_WORK) \
	    $(OPENROAD) flow/lib/views.tcl > $(HANDOFF_WORK)/$(1)_$$*_sdc.log 2>&1 || \
	    { tail -20 $(HANDOFF_WORK)/$(1)_$$*_sdc.log; exit 1; }
	flow/lib/check_log $(HANDOFF_WORK)/$(1)_$$*_sdc.log
	mv $$@.new $$@
endef
$(foreach level,tfb_link tfb_top,$(eval $(call handoff_level,$(level))))

# PARTITION VIEWS
$(HANDOFF_DIR)/tfb_link/tfb_link.lef: $(call handoff_input,$(TOP_LINK_VIEWS)/tfb_link.lef)
	mkdir -p $(@D)
	cp $(TOP_LINK_VIEWS)/tfb_link.lef $(foreach lib,$(HANDOFF_LINK_LIBS),$(TOP_LINK_VIEWS)/$(notdir $(lib))) $(@D)/

$(HANDOFF_LINK_LIBS): $(HANDOFF_DIR)/tfb_link/tfb_link.lef

# TOP VIEWS
# One session for each mode and corner, on the corner's extraction and with the partition's view of that corner.
# Each mode's SDC stops the other mode's clocks, so the top has a Liberty for each.
$(HANDOFF_DIR)/tfb_top/tfb_top.lef: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tfb_top/tfb_top_$(corner).spef) \
    $(call handoff_input,$(TOP_LINK_VIEWS)/tfb_link.lef) flow/lib/views.tcl $(tfb_top_SDC) sdc/tfb_top_shift.sdc
	mkdir -p $(HANDOFF_WORK)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_WORK)/tfb_top_$${mode}_$$corner.log; \
	    $(tfb_top_ENV) MACRO_LIBS_TYP="$(tfb_top_MACRO_TYP)" SDC="$(call tfb_top_mode_sdc,$$mode)" \
	        CORNER=$$corner VIEW_MODE=$$mode STAGE_INPUT=build/tfb_top/6_final.odb \
	        VIEW_SPEF=$(HANDOFF_DIR)/tfb_top/tfb_top_$$corner.spef VIEW_DIR=$(@D) \
	        $(OPENROAD) flow/lib/views.tcl > $$log 2>&1 || { tail -20 $$log; rm -f $@; exit 1; }; \
	    flow/lib/check_log $$log || { rm -f $@; exit 1; }; \
	done; done

$(HANDOFF_TOP_LIBS): $(HANDOFF_DIR)/tfb_top/tfb_top.lef

# REPORTS
# The clock-tree and Gray-bus reports of the timing checks, on the same netlists and parasitics. A report that shows a
# miss is handed off with it, but a report that did not come out fails the hand-off.
handoff-reports:
	rm -rf $(HANDOFF_WORK)/sta $(HANDOFF_DIR)/reports
	mkdir -p $(HANDOFF_DIR)/reports
	-$(MAKE) --no-print-directory clock-report STA_DIR=$(HANDOFF_WORK)/sta
	-$(MAKE) --no-print-directory gray-report STA_DIR=$(HANDOFF_WORK)/sta
	for report in $(foreach corner,$(STA_CORNERS),clock/clock_tree_$(corner).txt gray/gray_$(corner).txt); do \
	    grep -q '^PASS\|^FAIL' $(HANDOFF_WORK)/sta/$$report || { echo "handoff: no verdict in $$report"; exit 1; }; \
	    cp $(HANDOFF_WORK)/sta/$$report $(HANDOFF_DIR)/reports/; \
	done

# A sign-off folder that extracted another database must stop the hand-off of the top's parasitics, and a hand-off
# file that differs from the source it is named a copy of must stop the manifest.
handoff-fails:
	mkdir -p $(HANDOFF_WORK)/cases
	! $(MAKE) --no-print-directory HANDOFF_AS_FOUND=1 HANDOFF_DIR=$(HANDOFF_WORK)/cases TOP_SIGNOFF=$(LINK_SIGNOFF) \
	    $(HANDOFF_WORK)/cases/tfb_top/tfb_top.v > $(HANDOFF_WORK)/cases/other_database.log 2>&1
	grep '^handoff: .* extracted another database than build/tfb_top/6_final.odb' $(HANDOFF_WORK)/cases/other_database.log
	rm -rf $(HANDOFF_WORK)/cases/stale && mkdir -p $(HANDOFF_WORK)/cases/stale/tfb_link
	echo "layout of an earlier run" > $(HANDOFF_WORK)/cases/stale/tfb_link/tfb_link.gds
	echo "layout of this run" > $(HANDOFF_WORK)/cases/stale_source.gds
	! $(PYTHON) flow/lib/manifest.py --dir $(HANDOFF_WORK)/cases/stale --run stale --as-found \
	    --copy tfb_link/tfb_link.gds=$(HANDOFF_WORK)/cases/stale_source.gds > $(HANDOFF_WORK)/cases/stale.log 2>&1
	grep '^manifest: tfb_link/tfb_link.gds in the hand-off is not a copy of ' $(HANDOFF_WORK)/cases/stale.log
