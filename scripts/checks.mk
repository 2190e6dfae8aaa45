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

.PHONY: checks check-vt-share check-hold-buffers check-channels check-flat-timing $(CHECK_FLAT)
.PHONY: check-clock check-scan-chains check-scan-slice check-scan-top check-xcheck

CHECK_TARGETS = checks check-vt-share check-hold-buffers check-channels check-flat-timing $(CHECK_FLAT) \
	check-clock check-scan-chains check-scan-slice check-scan-top check-xcheck $(CHECK_VIEWS) $(CHECK_MODELS)/done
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

# Measure the clock at the slow corner
check-clock: $(CHECK_VIEWS)
	mkdir -p $(CHECKS_DIR)
	CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=constraints/mqe_top_func.sdc \
		CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF_slow) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_slow) \
		$(CHECK_STA) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report.log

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
