# OWN SIMULATION CHECKS
CHECK_DIR ?= build/checks
CHECK_TIMEOUT ?= 600
SCAN_STAGE ?= 3_place
SCAN_LINK_STAGE ?= $(SCAN_STAGE)
XPROP_SOURCE ?= rtl

KIT_VERILOG := $(KIT)/sg13g2_stdcell/verilog
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(KIT_VERILOG)/sg13g2_udp.v $(CHECK_DIR)/cells.v
ICARUS := iverilog -g2012

.PHONY: scan-flush scan-flush-tfb_link scan-flush-tfb_top scan-flush-fails
.PHONY: xprop xprop-tfb_link xprop-tfb_top xprop-fails

# CELL MODELS
# The kit's flops and latches get 50 ps from clock to output. With no delay, Icarus can update a flop before the
# clock edge has reached flops behind a deeper clock path, and a chain through a clock tree loses bits.
$(CHECK_DIR)/cells.v: $(KIT_VERILOG)/sg13g2_stdcell.v
	mkdir -p $(CHECK_DIR)
	sed -E 's/^\tbuf \((Q|Q_N), (int_fwire_IQN?)\);/\tbuf #(0.05) (\1, \2);/' $< > $@.new
	test "$$(grep -c 'buf #(0.05)' $@.new)" -gt 0
	mv $@.new $@

# $(call sim_verdict,LOG,WORD) passes only on the bench's closing verdict with no failed item before it.
define sim_verdict
	grep -qx '$(2) PASS' $(1) && ! grep -q '^FAIL' $(1) || { grep '^FAIL' $(1) | head -20; echo "$(2) failed, see $(1)"; exit 1; }
	grep -B1 -x '$(2) PASS' $(1) | head -1
endef

# SCAN SHIFT
# $(call scan_netlist,DIR,BLOCK,STAGE,EDIT) writes DIR/BLOCK.v from the block's database, after the edit if given.
define scan_netlist
	@test -f build/$(2)/$(3).odb || { echo "scan flush: build/$(2)/$(3).odb is missing"; exit 1; }
	@test -f build/$(2)/scan_chains.txt || { echo "scan flush: build/$(2)/scan_chains.txt is missing"; exit 1; }
	mkdir -p $(1)
	SCAN_LAYOUT=build/$(2)/$(3).odb SCAN_CHAINS=build/$(2)/scan_chains.txt SCAN_NETLIST=$(1)/$(2).v SCAN_EDIT=$(4) \
	    $(OPENROAD) scripts/scan_flush.tcl > $(1)/$(2)_netlist.log 2>&1 || { tail -20 $(1)/$(2)_netlist.log; exit 1; }
	grep '^scan flush:' $(1)/$(2)_netlist.log
endef

scan-flush: scan-flush-tfb_link scan-flush-tfb_top

scan-flush-tfb_link: $(CHECK_DIR)/cells.v
	$(call scan_netlist,$(CHECK_DIR)/scan_tfb_link,tfb_link,$(SCAN_LINK_STAGE),)
	$(ICARUS) -o $(CHECK_DIR)/scan_tfb_link/bench.vvp -s scan_flush_tb scripts/scan_flush.sv \
	    $(CHECK_DIR)/scan_tfb_link/tfb_link.v $(CELL_MODELS) > $(CHECK_DIR)/scan_tfb_link/compile.log 2>&1 || \
	    { grep -v 'sorry: ifnone' $(CHECK_DIR)/scan_tfb_link/compile.log | tail -20; exit 1; }
	timeout $(CHECK_TIMEOUT) vvp -n $(CHECK_DIR)/scan_tfb_link/bench.vvp +chains=build/tfb_link/scan_chains.txt \
	    > $(CHECK_DIR)/scan_tfb_link/sim.log 2>&1 || { tail -20 $(CHECK_DIR)/scan_tfb_link/sim.log; exit 1; }
	$(call sim_verdict,$(CHECK_DIR)/scan_tfb_link/sim.log,SCAN FLUSH)

# The partitions are simulated from their own netlist, so chains 0 to 31 pass through them.
scan-flush-tfb_top: $(CHECK_DIR)/cells.v
	$(call scan_netlist,$(CHECK_DIR)/scan_tfb_top,tfb_top,$(SCAN_STAGE),)
	$(call scan_netlist,$(CHECK_DIR)/scan_tfb_top,tfb_link,$(SCAN_LINK_STAGE),)
	$(ICARUS) -DTOP_LEVEL -o $(CHECK_DIR)/scan_tfb_top/bench.vvp -s scan_flush_tb scripts/scan_flush.sv \
	    $(CHECK_DIR)/scan_tfb_top/tfb_top.v $(CHECK_DIR)/scan_tfb_top/tfb_link.v $(SRAM_MODELS) $(CELL_MODELS) \
	    > $(CHECK_DIR)/scan_tfb_top/compile.log 2>&1 || \
	    { grep -v 'sorry: ifnone' $(CHECK_DIR)/scan_tfb_top/compile.log | tail -20; exit 1; }
	timeout $(CHECK_TIMEOUT) vvp -n $(CHECK_DIR)/scan_tfb_top/bench.vvp +chains=build/tfb_top/scan_chains.txt \
	    +link_chains=build/tfb_link/scan_chains.txt > $(CHECK_DIR)/scan_tfb_top/sim.log 2>&1 || \
	    { tail -20 $(CHECK_DIR)/scan_tfb_top/sim.log; exit 1; }
	$(call sim_verdict,$(CHECK_DIR)/scan_tfb_top/sim.log,SCAN FLUSH)

# Chain 5 of the partition, one flop short, must fail and every other chain must pass.
scan-flush-fails: $(CHECK_DIR)/cells.v
	$(call scan_netlist,$(CHECK_DIR)/scan_fails,tfb_link,$(SCAN_LINK_STAGE),tests/cases/scan_flush_bypass.tcl)
	$(ICARUS) -o $(CHECK_DIR)/scan_fails/bench.vvp -s scan_flush_tb scripts/scan_flush.sv \
	    $(CHECK_DIR)/scan_fails/tfb_link.v $(CELL_MODELS) > $(CHECK_DIR)/scan_fails/compile.log 2>&1 || \
	    { grep -v 'sorry: ifnone' $(CHECK_DIR)/scan_fails/compile.log | tail -20; exit 1; }
	timeout $(CHECK_TIMEOUT) vvp -n $(CHECK_DIR)/scan_fails/bench.vvp +chains=build/tfb_link/scan_chains.txt \
	    > $(CHECK_DIR)/scan_fails/sim.log 2>&1 || { tail -20 $(CHECK_DIR)/scan_fails/sim.log; exit 1; }
	grep -qx 'SCAN FLUSH FAIL' $(CHECK_DIR)/scan_fails/sim.log
	test "$$(grep -c '^FAIL' $(CHECK_DIR)/scan_fails/sim.log)" -eq 1
	test "$$(grep -c '^PASS chain' $(CHECK_DIR)/scan_fails/sim.log)" -eq 7
	grep '^FAIL chain 5:' $(CHECK_DIR)/scan_fails/sim.log

# FOUR-STATE RESET
# XPROP_SOURCE=rtl elaborates the RTL with Yosys into a word-level netlist, which Icarus can read.
# XPROP_SOURCE=synth takes the synthesized netlists.
XPROP_FILES_tfb_link := $(shell flow/lib/design_files.py designs/tfb_link.json)
XPROP_FILES_tfb_top := $(shell flow/lib/design_files.py designs/tfb_top.json)
XPROP_SYNTH_tfb_link := build/tfb_link/1_synth.v
XPROP_SYNTH_tfb_top := build/tfb_top/1_synth.v build/tfb_link/1_synth.v
XPROP_DEFINES_tfb_top := -DTOP_LEVEL
XPROP_MODELS_tfb_top := $(SRAM_MODELS)

# $(call xprop_prepare_SOURCE,DIR,BLOCK,RTL FILES) makes or finds the netlists that xprop_netlists_SOURCE names.
define xprop_prepare_rtl
	XPROP_BLOCK=$(2) XPROP_RTL="$(3)" XPROP_NETLIST=$(1)/$(2).v yosys -c scripts/xprop_reset.tcl \
	    > $(1)/elaborate.log 2>&1 || { tail -20 $(1)/elaborate.log; exit 1; }
endef

define xprop_prepare_synth
	for netlist in $(XPROP_SYNTH_$(2)); do test -f $$netlist || { echo "xprop: $$netlist is missing"; exit 1; }; done
endef

xprop_netlists_rtl = $(1)/$(2).v
xprop_netlists_synth = $(XPROP_SYNTH_$(2))

# $(call xprop_run,DIR,BLOCK,RTL FILES) simulates BLOCK in DIR.
define xprop_run
	mkdir -p $(1)
	$(call xprop_prepare_$(XPROP_SOURCE),$(1),$(2),$(3))
	$(ICARUS) $(XPROP_DEFINES_$(2)) -o $(1)/bench.vvp -s xprop_reset_tb scripts/xprop_reset.sv \
	    $(call xprop_netlists_$(XPROP_SOURCE),$(1),$(2)) $(XPROP_MODELS_$(2)) $(CELL_MODELS) \
	    > $(1)/compile.log 2>&1 || { grep -v 'sorry: ifnone' $(1)/compile.log | tail -20; exit 1; }
	timeout $(CHECK_TIMEOUT) vvp -n $(1)/bench.vvp > $(1)/sim.log 2>&1 || { tail -20 $(1)/sim.log; exit 1; }
endef

xprop: xprop-tfb_link xprop-tfb_top

xprop-tfb_link xprop-tfb_top: xprop-%: $(CHECK_DIR)/cells.v
	@test "$(XPROP_SOURCE)" = rtl -o "$(XPROP_SOURCE)" = synth || { echo "xprop: XPROP_SOURCE is rtl or synth"; exit 1; }
	$(call xprop_run,$(CHECK_DIR)/xprop_$*_$(XPROP_SOURCE),$*,$(XPROP_FILES_$*))
	$(call sim_verdict,$(CHECK_DIR)/xprop_$*_$(XPROP_SOURCE)/sim.log,XPROP)

# The partition's RTL without the reset of wr_req must fail on wr_req. The port register behind it follows, so
# wr_last and wr_frame_end fail too, and the eight other outputs must pass.
xprop-fails: XPROP_SOURCE = rtl
xprop-fails: $(CHECK_DIR)/cells.v
	rm -rf $(CHECK_DIR)/xprop_fails
	mkdir -p $(CHECK_DIR)/xprop_fails
	cp -r rtl $(CHECK_DIR)/xprop_fails/rtl
	patch -s -p1 -d $(CHECK_DIR)/xprop_fails < tests/cases/xprop_reset_wr_req.patch
	$(call xprop_run,$(CHECK_DIR)/xprop_fails,tfb_link,$(addprefix $(CHECK_DIR)/xprop_fails/,$(XPROP_FILES_tfb_link)))
	grep -qx 'XPROP FAIL' $(CHECK_DIR)/xprop_fails/sim.log
	test "$$(grep -c '^PASS' $(CHECK_DIR)/xprop_fails/sim.log)" -eq 8
	grep '^FAIL' $(CHECK_DIR)/xprop_fails/sim.log
	grep -q '^FAIL wr_req: unknown in' $(CHECK_DIR)/xprop_fails/sim.log

# ASSERTIONS ON A BAD INPUT
# Each case breaks the logic around one assertion of the read issue, the descriptor queue or the output stage, and
# its run must stop on that assertion's own message. Verilator ignores assertions without --assert.
ASSERT_DIR ?= $(CHECK_DIR)/assert_fails
ASSERT_CASES := read_issue_full read_issue_credits queue_push_drop queue_push_full queue_pop_empty \
    queue_frame_full queue_frame_pop output_fifo_full output_refill

# Merger sized for five issue entries
ASSERT_TEST_read_issue_full := frames
ASSERT_MESSAGE_read_issue_full := read issue: push into a full queue

# Header slots issued without a credit
ASSERT_TEST_read_issue_credits := frames
ASSERT_MESSAGE_read_issue_credits := read issue: [0-9]* credits, above the bound of 10

# Page writes not held off by a rollback
ASSERT_TEST_queue_push_drop := stall_long
ASSERT_MESSAGE_queue_push_drop := descriptor queue: page push with drop

# Page pushed into a full queue
ASSERT_TEST_queue_push_full := stall_long
ASSERT_MESSAGE_queue_push_full := descriptor queue: page push when full

# Walk pops one page past each frame
ASSERT_TEST_queue_pop_empty := frames
ASSERT_MESSAGE_queue_pop_empty := descriptor queue: page pop when empty

# Frame end pushed into a full queue
ASSERT_TEST_queue_frame_full := stall_long
ASSERT_MESSAGE_queue_frame_full := descriptor queue: frame push when full

# Commit pops the late links too
ASSERT_TEST_queue_frame_pop := late
ASSERT_MESSAGE_queue_frame_pop := descriptor queue: frame pop when no frame is valid

# Read issue with 12 credits for 10 slots
ASSERT_TEST_output_fifo_full := stall_toggle
ASSERT_MESSAGE_output_fifo_full := output stage: push into a full FIFO

# Next-beat queue filled without a credit
ASSERT_TEST_output_refill := stall_toggle
ASSERT_MESSAGE_output_refill := output stage: refill of a valid slot without a credit

ASSERT_PASS_TESTS = $(sort $(foreach case,$(ASSERT_CASES),$(ASSERT_TEST_$(case))) reset_axi)
ASSERT_CASE_TARGETS := $(addprefix assert-fails-,$(ASSERT_CASES))

.PHONY: assert-fails bench-assert-passes bench-axi-cut-fails $(ASSERT_CASE_TARGETS)

# $(call assert_copy,DIR,PATCH) builds the bench with assertions in DIR from a copy of the RTL, patched if given.
define assert_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	$(if $(2),patch -s -p1 -d $(1) < $(2))
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --assert -j $(THREADS) --top-module tfb_tb \
	    -o bench --Mdir $(1)/obj $(SRAM_MODELS) $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
	    $(addprefix $(1)/,$(BENCH_RTL)) $(BENCH_TB) > $(1)/build.log 2>&1 || { grep -m20 Error $(1)/build.log; exit 1; }
endef

# The unpatched RTL must pass every run that a case uses, and the reset_axi run, with no assertion failed.
bench-assert-passes:
	$(call assert_copy,$(ASSERT_DIR)/unpatched,)
	for test in $(ASSERT_PASS_TESTS); do \
	    log=$(ASSERT_DIR)/unpatched/$$test.log; \
	    timeout $(CHECK_TIMEOUT) $(ASSERT_DIR)/unpatched/obj/bench +verilator+seed+1 +test=$$test +period_ns=8.68 \
	        > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -qx 'BENCH PASS' $$log && ! grep -q '%Error' $$log || { grep -m20 -e '^ERROR' -e '%Error' $$log; exit 1; }; \
	    echo "unpatched $$test: BENCH PASS, no assertion failed"; \
	done

# The run stops at the first failed assertion, so the case's own message must come first. A run that ends
# normally or by the time-out fails the case.
$(ASSERT_CASE_TARGETS): assert-fails-%:
	$(call assert_copy,$(ASSERT_DIR)/$*,tests/cases/assert_$*.patch)
	status=0; \
	timeout $(CHECK_TIMEOUT) $(ASSERT_DIR)/$*/obj/bench +verilator+seed+1 +test=$(ASSERT_TEST_$*) +period_ns=8.68 \
	    > $(ASSERT_DIR)/$*/sim.log 2>&1 || status=$$?; \
	test $$status -ne 0 -a $$status -ne 124 || { tail -5 $(ASSERT_DIR)/$*/sim.log; echo "$*: run status $$status"; exit 1; }
	message=$$(grep -m1 '%Error: .*Assertion failed' $(ASSERT_DIR)/$*/sim.log | grep -o '$(ASSERT_MESSAGE_$*)$$') || \
	    { tail -5 $(ASSERT_DIR)/$*/sim.log; echo "$*: assertion not seen"; exit 1; }; \
	echo "$*, +test=$(ASSERT_TEST_$*): $$message" | tee $(ASSERT_DIR)/$*/found.txt

assert-fails: bench-assert-passes $(ASSERT_CASE_TARGETS)
	cat $(foreach case,$(ASSERT_CASES),$(ASSERT_DIR)/$(case)/found.txt)

# AXI RESET CUT ON A BAD INPUT
# The AXI slave whose channel registers take only the synchronized reset answers accesses cut by a short reset
# pulse, so the reset_axi run must fail on them.
AXI_CUT_DIR ?= $(CHECK_DIR)/axi_cut_fails

bench-axi-cut-fails: bench-assert-passes
	$(call assert_copy,$(AXI_CUT_DIR),tests/cases/axi_cut_old_slave.patch)
	timeout $(CHECK_TIMEOUT) $(AXI_CUT_DIR)/obj/bench +verilator+seed+1 +test=reset_axi +period_ns=8.68 \
	    > $(AXI_CUT_DIR)/sim.log 2>&1 || { tail -20 $(AXI_CUT_DIR)/sim.log; exit 1; }
	grep -qx 'BENCH FAIL reset_axi: [0-9]* errors' $(AXI_CUT_DIR)/sim.log
	grep -m4 '^ERROR at .* ns: AXI reset cut: ' $(AXI_CUT_DIR)/sim.log
	echo "$$(grep -x 'BENCH FAIL reset_axi: [0-9]* errors' $(AXI_CUT_DIR)/sim.log)," \
	    "$$(grep -c '^ERROR at .* ns: AXI reset cut: ' $(AXI_CUT_DIR)/sim.log) AXI reset cut errors of" \
	    "$$(grep -c '^ERROR' $(AXI_CUT_DIR)/sim.log) printed"
