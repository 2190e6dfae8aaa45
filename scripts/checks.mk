# Cloquet-MQE own sign-off checks

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_DIR ?= build/checks
export CHECKS_DIR
CHECK_THREADS = 3
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

CHECK_SLICE_RESULTS ?= build/mqe_slice/results/asap7/mqe_slice/base
CHECK_TOP_RESULTS ?= build/mqe_top/results/asap7/mqe_top/base

# Inputs
# The final views are the default. CHECK_STAGE names an earlier stage (3_place, 4_cts),
# whose netlists and estimated parasitics are then written from its databases first.
ifdef CHECK_STAGE
CHECK_SLICE_DB ?= $(CHECK_SLICE_RESULTS)/$(CHECK_STAGE).odb
CHECK_TOP_DB ?= $(CHECK_TOP_RESULTS)/$(CHECK_STAGE).odb
CHECK_SLICE_NETLIST ?= $(CHECKS_DIR)/views/mqe_slice_$(CHECK_STAGE).v
CHECK_TOP_NETLIST ?= $(CHECKS_DIR)/views/mqe_top_$(CHECK_STAGE).v
CHECK_SLICE_SPEF_slow ?= $(CHECKS_DIR)/views/mqe_slice_$(CHECK_STAGE).spef
CHECK_TOP_SPEF_slow ?= $(CHECKS_DIR)/views/mqe_top_$(CHECK_STAGE).spef
CHECK_VIEWS = $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)
else
CHECK_SLICE_DB ?= $(CHECK_SLICE_RESULTS)/6_final.odb
CHECK_TOP_DB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE_RESULTS)/6_final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_SLICE_SPEF_slow ?= $(CHECK_SLICE_RESULTS)/6_final.spef
CHECK_TOP_SPEF_slow ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_VIEWS =
endif
CHECK_SLICE_FLOORPLAN_DB ?= $(CHECK_SLICE_RESULTS)/2_floorplan.odb
CHECK_SLICE_SPEF_fast ?= $(CHECK_SLICE_SPEF_slow)
CHECK_TOP_SPEF_fast ?= $(CHECK_TOP_SPEF_slow)
CHECK_SLICE_SDC ?= constraints/mqe_slice.sdc
XCHECK_RTL ?= rtl

export CHECK_SLICE_DB CHECK_TOP_DB CHECK_SLICE_FLOORPLAN_DB CHECK_SLICE_NETLIST CHECK_TOP_NETLIST CHECK_SLICE_SDC

CHECK_MODELS = $(CHECKS_DIR)/scan/models
CHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_FLAT = $(foreach mode,func shift,$(foreach corner,slow fast,check-flat-$(mode)-$(corner)))
CHECK_CLOCK_OTHERS = check-clock-func-fast check-clock-shift-slow check-clock-shift-fast

.PHONY: checks check-vt-share check-hold-buffers check-channels check-flat-timing $(CHECK_FLAT)
.PHONY: check-clock $(CHECK_CLOCK_OTHERS) check-scan-chains check-scan-slice check-scan-top check-xcheck

CHECK_TARGETS = checks check-vt-share check-hold-buffers check-channels check-flat-timing $(CHECK_FLAT) \
	check-clock $(CHECK_CLOCK_OTHERS) check-scan-chains check-scan-slice check-scan-top check-xcheck \
	$(CHECK_VIEWS) $(CHECK_MODELS)/done
$(CHECK_TARGETS): .SHELLFLAGS = -o pipefail -c

checks: check-vt-share check-hold-buffers check-channels check-flat-timing check-clock check-scan-slice check-scan-top check-xcheck
	@echo "checks: every own check passed, reports in $(CHECKS_DIR)"

# Write the views of an earlier stage
ifdef CHECK_STAGE
$(CHECK_SLICE_NETLIST) $(CHECK_SLICE_SPEF_slow) &: $(CHECK_SLICE_DB) scripts/export_views.tcl
	mkdir -p $(CHECKS_DIR)/views
	EXPORT_DB=$(CHECK_SLICE_DB) EXPORT_NETLIST=$(CHECK_SLICE_NETLIST) EXPORT_SPEF=$(CHECK_SLICE_SPEF_slow) \
		$(CHECK_OPENROAD) scripts/export_views.tcl 2>&1 | tee $(CHECKS_DIR)/views/mqe_slice.log

$(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF_slow) &: $(CHECK_TOP_DB) scripts/export_views.tcl
	mkdir -p $(CHECKS_DIR)/views
	EXPORT_DB=$(CHECK_TOP_DB) EXPORT_NETLIST=$(CHECK_TOP_NETLIST) EXPORT_SPEF=$(CHECK_TOP_SPEF_slow) \
		$(CHECK_OPENROAD) scripts/export_views.tcl 2>&1 | tee $(CHECKS_DIR)/views/mqe_top.log
endif

# Count cells from the databases
check-vt-share:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_OPENROAD) scripts/check_vt_share.tcl 2>&1 | tee $(CHECKS_DIR)/vt_share.log

check-hold-buffers:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_OPENROAD) scripts/check_hold_buffers.tcl 2>&1 | tee $(CHECKS_DIR)/hold_buffers.log

check-channels:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_OPENROAD) scripts/check_channels.tcl 2>&1 | tee $(CHECKS_DIR)/channels.log

# Time both levels flat, one session a mode and corner
check-flat-timing: $(CHECK_FLAT)
	@grep -H -E '^(PASS|FAIL)' $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS_DIR)/flat_timing_$(mode)_$(corner).rpt))

$(CHECK_FLAT): check-flat-%: $(CHECK_VIEWS)
	mkdir -p $(CHECKS_DIR)
	CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
		CHECK_SDC=constraints/mqe_top_$(word 1,$(subst -, ,$*)).sdc \
		CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF_$(word 2,$(subst -, ,$*))) \
		CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(word 2,$(subst -, ,$*))) \
		$(CHECK_STA) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS_DIR)/flat_timing_$(subst -,_,$*).log

# Measure the clock
# Every run judges the window around each slice's flops that the slice's hold budgets
# assume (CHECK_SLICE_SDC). The functional run at the slow corner also judges the budget,
# whose figures the other runs report without a verdict.
check-clock: $(CHECK_CLOCK_OTHERS) $(CHECK_VIEWS)
	mkdir -p $(CHECKS_DIR)
	CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=constraints/mqe_top_func.sdc \
		CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF_slow) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_slow) \
		$(CHECK_STA) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report.log

$(CHECK_CLOCK_OTHERS): check-clock-%: $(CHECK_VIEWS)
	mkdir -p $(CHECKS_DIR)
	CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
		CHECK_SDC=constraints/mqe_top_$(word 1,$(subst -, ,$*)).sdc \
		CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF_$(word 2,$(subst -, ,$*))) \
		CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(word 2,$(subst -, ,$*))) \
		$(CHECK_STA) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report_$(subst -,_,$*).log

# Flush every scan chain
# The platform's cell models are RVT only, so each is copied once for LVT and SLVT under
# the other flavours' names.
$(CHECK_MODELS)/done:
	mkdir -p $(CHECK_MODELS)
	for model in $(CHECK_CELLS)/asap7sc7p5t_*_RVT_TT_*.v; do \
		name=$$(basename $$model .v); \
		cp $$model $(CHECK_MODELS)/$$name.v; \
		for flavour in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CHECK_MODELS)/$${name}_$$flavour.v; \
		done; \
	done
	touch $@

check-scan-chains:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_OPENROAD) scripts/trace_scan_chains.tcl 2>&1 | tee $(CHECKS_DIR)/scan_chains.log

check-scan-slice: check-scan-chains $(CHECK_MODELS)/done $(CHECK_VIEWS)
	rm -f $(CHECKS_DIR)/scan_slice.rpt
	iverilog -g2012 -Irtl -DMQE_SCAN_SLICE -s mqe_scan_tb -o $(CHECKS_DIR)/scan/slice.vvp \
		$(CHECK_SLICE_NETLIST) $(CHECK_MODELS)/*.v tb/mqe_scan_tb.v
	vvp -n $(CHECKS_DIR)/scan/slice.vvp +chains=$(CHECKS_DIR)/scan/mqe_slice_chains.hex \
		+report=$(CHECKS_DIR)/scan_slice.rpt 2>&1 | tee $(CHECKS_DIR)/scan_slice.log
	grep -q '^scan: PASS' $(CHECKS_DIR)/scan_slice.rpt

check-scan-top: check-scan-chains $(CHECK_MODELS)/done $(CHECK_VIEWS)
	rm -f $(CHECKS_DIR)/scan_top.rpt
	iverilog -g2012 -Irtl -s mqe_scan_tb -o $(CHECKS_DIR)/scan/top.vvp \
		$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_MODELS)/*.v tb/mqe_scan_tb.v
	vvp -n $(CHECKS_DIR)/scan/top.vvp +chains=$(CHECKS_DIR)/scan/mqe_top_chains.hex \
		+report=$(CHECKS_DIR)/scan_top.rpt 2>&1 | tee $(CHECKS_DIR)/scan_top.log
	grep -q '^scan: PASS' $(CHECKS_DIR)/scan_top.rpt

# Simulate the RTL from an unknown start
check-xcheck:
	mkdir -p $(CHECKS_DIR)/xcheck
	rm -f $(CHECKS_DIR)/xcheck.rpt
	iverilog -g2012 -I$(XCHECK_RTL) -s mqe_xcheck_tb -o $(CHECKS_DIR)/xcheck/xcheck.vvp \
		$(XCHECK_RTL)/*.v tb/models/*.v $(CHECK_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/mqe_xcheck_tb.v
	vvp -n $(CHECKS_DIR)/xcheck/xcheck.vvp 2>&1 | tee $(CHECKS_DIR)/xcheck.rpt
	grep -q '^xcheck: PASS' $(CHECKS_DIR)/xcheck.rpt

# Prove the surviving mutants equivalent
# Each miter runs one unit against a copy of it with the mutation applied, in a
# folder of its own. The copy must differ from the unit in exactly the module
# name and the mutated line, so a mutation that no longer matches the RTL stops
# the check. Override RING_RESET_MUTATION, RING_ANSWER_MUTATION or
# ASK_NOTIONAL_MUTATION with another sed expression to try another mutation. The
# ask notional miter covers the checks stage and assumes what the issue products
# and steer products proofs show. The ask forward and ask output miters carry its
# result to the slice's ports. The ring answer check is no miter. It runs the
# mutated copy alone, with both clocks at their frequencies, both resets at least
# their minimum lengths and the slice's own units answering, and shows that the
# mutated term equals the node's own in every step.
MUTANT_PROOFS = $(CHECKS_DIR)/mutants
MUTANT_TIMEOUT = 900
RING_RESET_MUTATION ?= /if (!ring_rst_n) begin/{n;s/access_state <= ACCESS_IDLE;/access_state <= ACCESS_ABORT;/}
RING_ANSWER_MUTATION ?= s/wire access_answered = (access_state != ACCESS_IDLE)/wire access_answered = (access_state[0])/
ASK_NOTIONAL_MUTATION ?= s/(c1_ask_active & ask_over)/(ask_over)/
MUTANT_CHECKS = check-mutant-proofs check-mutant-ring-reset check-mutant-ring-answer check-mutant-ask-notional \
	check-mutant-ask-forward check-mutant-ask-output check-mutant-issue-products check-mutant-steer-products

.PHONY: $(MUTANT_CHECKS)
$(MUTANT_CHECKS): .SHELLFLAGS = -o pipefail -c

# Run the proof in folder $(1) and stop unless it passed
define run_proof
	cd $(MUTANT_PROOFS)/$(1) && timeout $(MUTANT_TIMEOUT) sby -f $(1).sby 2>&1 | grep -v 'undriven bit' | tee sby.log
	grep -q 'DONE (PASS' $(MUTANT_PROOFS)/$(1)/sby.log
	@echo "$(1): PASS"
endef

# Make the mutated copy $(3) of $(2) in folder $(1) with the sed expression $(4)
define mutate
	sed -e 's/^module $(basename $(notdir $(2))) (/module $(basename $(3)) (/' -e "$(4)" $(2) > $(MUTANT_PROOFS)/$(1)/$(3)
	@diff $(2) $(MUTANT_PROOFS)/$(1)/$(3) > $(MUTANT_PROOFS)/$(1)/mutation.diff; cat $(MUTANT_PROOFS)/$(1)/mutation.diff
	@test $$(grep -c '^>' $(MUTANT_PROOFS)/$(1)/mutation.diff) -eq 2 || \
		{ echo "$(1): the mutation does not change exactly one line"; exit 1; }
endef

check-mutant-proofs: check-mutant-ring-reset check-mutant-ring-answer check-mutant-ask-notional
	@echo "mutant proofs: all three survivors proved equivalent, logs in $(MUTANT_PROOFS)"

# u_slice0's ring node with its access state reset to ABORT
check-mutant-ring-reset:
	rm -rf $(MUTANT_PROOFS)/ring_reset
	mkdir -p $(MUTANT_PROOFS)/ring_reset
	cp scripts/mutants/ring_reset.sby scripts/mutants/ring_reset_miter.sv rtl/mqe_ring_node.v rtl/mqe_ring_access.v \
		rtl/mqe_sync.v rtl/mqe_params.vh $(MUTANT_PROOFS)/ring_reset/
	$(call mutate,ring_reset,rtl/mqe_ring_node.v,mqe_ring_node_mutant.v,$(RING_RESET_MUTATION))
	$(call run_proof,ring_reset)

# The slice's ring node with access_state[1] cut from its answer
check-mutant-ring-answer:
	rm -rf $(MUTANT_PROOFS)/ring_answer
	mkdir -p $(MUTANT_PROOFS)/ring_answer
	cp scripts/mutants/ring_answer.sby scripts/mutants/ring_answer.sv scripts/mutants/ring_answer_clocks.v \
		scripts/mutants/icg_model.v rtl/mqe_ring_access.v rtl/mqe_sync.v rtl/mqe_slice_issue.v \
		rtl/mqe_slice_ring_access.v rtl/mqe_clock_gate.v rtl/mqe_params.vh $(MUTANT_PROOFS)/ring_answer/
	$(call mutate,ring_answer,rtl/mqe_ring_node.v,mqe_ring_node_mutant.v,$(RING_ANSWER_MUTATION))
	$(call run_proof,ring_answer)

# u_slice1's ask side held active in the notional check
check-mutant-ask-notional: check-mutant-issue-products check-mutant-steer-products check-mutant-ask-forward \
		check-mutant-ask-output
	rm -rf $(MUTANT_PROOFS)/ask_notional
	mkdir -p $(MUTANT_PROOFS)/ask_notional
	cp scripts/mutants/ask_notional.sby scripts/mutants/ask_notional_miter.sv scripts/mutants/icg_model.v \
		rtl/mqe_slice_checks.v rtl/mqe_slice_notional.v rtl/mqe_clock_gate.v rtl/mqe_params.vh $(MUTANT_PROOFS)/ask_notional/
	$(call mutate,ask_notional,rtl/mqe_slice_checks.v,mqe_slice_checks_mutant.v,$(ASK_NOTIONAL_MUTATION))
	$(call run_proof,ask_notional)

# The forward stage uses the notional result only for an entry in C2
check-mutant-ask-forward:
	rm -rf $(MUTANT_PROOFS)/ask_forward
	mkdir -p $(MUTANT_PROOFS)/ask_forward
	cp scripts/mutants/ask_forward.sby scripts/mutants/ask_forward.sv scripts/mutants/icg_model.v rtl/mqe_slice_forward.v \
		rtl/mqe_clock_gate.v rtl/mqe_params.vh $(MUTANT_PROOFS)/ask_forward/
	$(call run_proof,ask_forward)

# The output stage uses the status only for an entry
check-mutant-ask-output:
	rm -rf $(MUTANT_PROOFS)/ask_output
	mkdir -p $(MUTANT_PROOFS)/ask_output
	cp scripts/mutants/ask_output.sby scripts/mutants/ask_output.sv scripts/mutants/icg_model.v rtl/mqe_slice_output.v \
		rtl/mqe_clock_gate.v rtl/mqe_params.vh $(MUTANT_PROOFS)/ask_output/
	$(call run_proof,ask_output)

# An entry reaches R1 with zero products for zero quantities
check-mutant-issue-products:
	rm -rf $(MUTANT_PROOFS)/issue_products
	mkdir -p $(MUTANT_PROOFS)/issue_products
	cp scripts/mutants/issue_products.sby scripts/mutants/issue_products.sv scripts/mutants/icg_model.v \
		rtl/mqe_slice_queue.v rtl/mqe_slice_issue.v rtl/mqe_clock_gate.v rtl/mqe_params.vh $(MUTANT_PROOFS)/issue_products/
	$(call run_proof,issue_products)

# The top hands every slice zero products for zero quantities
check-mutant-steer-products:
	rm -rf $(MUTANT_PROOFS)/steer_products
	mkdir -p $(MUTANT_PROOFS)/steer_products
	cp scripts/mutants/steer_products.sby scripts/mutants/steer_products.sv scripts/mutants/sram_stubs.v \
		scripts/mutants/icg_model.v rtl/mqe_top_ingest.v rtl/mqe_top_session.v rtl/mqe_top_class.v rtl/mqe_top_product.v \
		rtl/mqe_top_steer.v rtl/mqe_sram_256x64.v rtl/mqe_sram_2048x39.v rtl/mqe_clock_gate.v rtl/mqe_params.vh \
		$(MUTANT_PROOFS)/steer_products/
	$(call run_proof,steer_products)
