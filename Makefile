# Cloquet-MQE build

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

include flow/common/flow.mk
include flow/mqe_top/top.mk
include scripts/checks.mk

SLICE_RESULTS = build/mqe_slice/results/asap7/mqe_slice/base
SLICE_FLOW = $(call orfs,mqe_slice)
SLICE_RTL = $(filter-out rtl/mqe_top%,$(wildcard rtl/*.v)) $(wildcard rtl/*.vh)
SLICE_SCRIPTS = flow/common/setup.tcl flow/common/helpers.tcl flow/mqe_slice/setup.tcl
SLICE_SDC = constraints/mqe_common.sdc $(wildcard constraints/mqe_slice*.sdc)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-views
.PHONY: slice-check slice-clean

# $(call restart_synth,RESULTS,INPUTS) is restart for synthesis. Its results folder also
# holds the clock period that the flow reads from the SDC, which a checkout laid anew dates
# after the netlist, so that one is touched first where the netlist stands.
restart_synth = $(call restart,$(1)/1_2_yosys.v,$(2)); \
	if [ -e $(1)/1_2_yosys.v ]; then \
		touch -c $(1)/clock_period.txt; \
		for file in $$(ls $(1)/1_* | sort); do touch $$file; done; \
	fi

slice-synth:
	$(call restart_synth,$(SLICE_RESULTS),$(SLICE_RTL) $(SLICE_SDC) flow/mqe_slice/config.mk flow/mqe_slice/srams.mk flow/common/flow.mk)
	$(SLICE_FLOW) synth

# A new constraint may leave the netlist as it was, and every later stage reads it, so the
# constraints are inputs of the floorplan too.
slice-floorplan: slice-synth
	$(call restart,$(SLICE_RESULTS)/2_1_floorplan.odb,$(SLICE_RESULTS)/1_2_yosys.v $(SLICE_SDC) flow/mqe_slice/config.mk $(SLICE_SCRIPTS) flow/mqe_slice/floorplan.tcl flow/mqe_slice/pdn.tcl flow/common/scan_swap.tcl)
	$(SLICE_FLOW) floorplan

slice-place: slice-floorplan
	$(call restart,$(SLICE_RESULTS)/3_3_place_gp.odb,$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_SDC) $(SLICE_SCRIPTS) flow/common/scan_stitch.tcl)
	$(SLICE_FLOW) place
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing \
		MQE_REPORT_DB=3_place.odb MQE_REPORT=$(CURDIR)/build/mqe_slice/place_timing.rpt
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=3_place_image \
		MQE_IMAGE_DB=3_place.odb MQE_IMAGE=$(CURDIR)/build/mqe_slice/place.png

slice-cts: slice-place
	$(call restart,$(SLICE_RESULTS)/4_1_cts.odb,$(SLICE_RESULTS)/3_place.odb $(SLICE_SDC) $(SLICE_SCRIPTS) flow/mqe_slice/clock.tcl flow/mqe_slice/clock_repair.tcl flow/mqe_slice/clock_arrival.tcl)
	$(SLICE_FLOW) cts

slice-grt: slice-cts
	$(call restart,$(SLICE_RESULTS)/5_1_grt.odb,$(SLICE_RESULTS)/4_1_cts.odb $(SLICE_SDC) flow/mqe_slice/config.mk)
	$(SLICE_FLOW) grt
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=5_grt_image \
		MQE_IMAGE_DB=5_1_grt.odb MQE_IMAGE=$(CURDIR)/build/mqe_slice/grt.png

# The ECO stage runs between detailed routing and fill (flow/mqe_slice/eco.tcl, with the
# steps in flow/common/eco.tcl) on the wires that extract.tcl extracts from the detailed
# route in a session of its own. The flow's own dates rebuild both after a new detailed
# route, so only the scripts are inputs here.
slice-route: slice-grt
	$(call restart,$(SLICE_RESULTS)/5_2_route.odb,$(SLICE_RESULTS)/5_1_grt.odb)
	$(call restart,$(SLICE_RESULTS)/5_3_fillcell.odb,$(SLICE_SDC) flow/mqe_slice/eco.tcl flow/common/eco.tcl flow/common/extract.tcl)
	$(SLICE_FLOW) $(CURDIR)/$(SLICE_RESULTS)/5_2_route.odb
	$(call extract,$(SLICE_RESULTS),$(SLICE_FLOW))
	$(SLICE_FLOW) route

slice-final: slice-route
	$(call restart,$(SLICE_RESULTS)/6_1_fill.odb,$(SLICE_RESULTS)/5_route.odb)
	$(call finish,$(SLICE_RESULTS),$(SLICE_FLOW))
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=6_final_image \
		MQE_IMAGE_DB=6_final.odb MQE_IMAGE=$(CURDIR)/build/mqe_slice/final.png

# Write the slice's abstract and one timing view a corner for the top, each corner in a
# session of its own. They come from the routed slice. CI's early check of the top takes
# them from the placed slice instead (SLICE_VIEW_STAGE=3_place).
SLICE_VIEWS = build/mqe_slice/views
SLICE_VIEW_CORNERS = slow typical fast
SLICE_VIEW_STAGE ?= 6_final

slice-views: $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),slice-final,slice-place)
	$(call restart,$(SLICE_VIEWS)/mqe_slice_fast.lib,$(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb flow/mqe_slice/views.tcl flow/common/views.tcl flow/common/helpers.tcl \
		constraints/mqe_common.sdc constraints/mqe_slice.sdc constraints/mqe_slice_views.sdc)
	@if [ ! -e $(SLICE_VIEWS)/mqe_slice_fast.lib ]; then \
		rm -f $(SLICE_VIEWS)/mqe_slice*.lib $(SLICE_VIEWS)/mqe_slice.lef; \
		for corner in $(SLICE_VIEW_CORNERS); do \
			$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mqe_slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
				CORNERS=$$corner MQE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) MQE_VIEW_STAGE=$(SLICE_VIEW_STAGE) \
				MQE_VIEWS_SDC=$(CURDIR)/constraints/mqe_slice_views.sdc || exit 1; \
		done; \
	fi

# Hold the placed slice to its floorplan and scan targets. CHECK_DB names another database.
slice-check:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_DB=$(if $(CHECK_DB),$(abspath $(CHECK_DB)),$(CURDIR)/$(SLICE_RESULTS)/3_place.odb)

slice-clean:
	rm -rf build/mqe_slice

# ---------------------------------------------------------------------------
# Models, cases and continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_THREADS = 8
# The sign-off runs compare each level's figures with runs/signoff.csv, which only a run of
# its own writes (signoff run ... --record, then commit the file). RELEASE=1 applies the
# release bars, under which an open item fails.
SIGNOFF_FLAGS = $(if $(RELEASE),--release)
SLICE_PLACED = $(SLICE_RESULTS)/3_place.odb

.PHONY: model cases test test-model test-function test-flow

# Run the two protocol models (outside CI: several minutes, needs rumur)
model:
	$(MAKE) -C model/murphi

# Regenerate the test cases from the reference model
cases:
	python3 model/gen_cases.py

# The test command of continuous integration
test: test-model test-function test-flow
	$(MAKE) --no-print-directory check-xcheck
	$(MAKE) --no-print-directory check-mutant-proofs
	@echo "test: every step passed"

test-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py scripts/test_flat_spef.py
	openroad -no_init -no_splash -exit scripts/test_slice_srams.tcl
	mkdir -p build
	python3 model/gen_cases.py > build/gen_cases.log
	git diff --exit-code --stat tests/cases

test-function:
	signoff lock
	signoff run signoff/mqe_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/ci/mqe_top
	signoff run signoff/mqe_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/ci/mqe_slice

# Stop on a constraint that matches nothing, an unconstrained endpoint, an illegal
# placement or a loose supply pin in the placed slice
SLICE_LOGS = build/mqe_slice/logs/asap7/mqe_slice/base
.PHONY: slice-gate
slice-gate:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		MQE_CHECK_DB=3_place.odb > /dev/null 2>&1 || true
	flow/common/check_placed.sh $(SLICE_LOGS)/check_placed.log

test-flow: slice-place
	$(MAKE) --no-print-directory slice-gate
	$(MAKE) --no-print-directory slice-check
	signoff run signoff/mqe_slice.toml --early $(SLICE_PLACED) -j $(SIGNOFF_THREADS) --out build/ci/mqe_slice.early
	$(MAKE) --no-print-directory top-synth SLICE_VIEW_STAGE=3_place
	signoff run signoff/mqe_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_THREADS) --out build/ci/mqe_top.early

# ---------------------------------------------------------------------------
# Sign-off of both levels, from a clean checkout to GDS
# ---------------------------------------------------------------------------

# Every check runs even after one fails, and the target fails at the end if any did. The
# slice's sign-off runs while the top is built, and must end before the top's starts, since
# the top's power and drop take the slices' power from it (read as 0 W while it runs). The
# project's checks and the hand-off reports run beside the top's sign-off. Their logs are in
# build/signoff.
.PHONY: signoff
signoff:
	@date +"signoff: %F %T slice to its views"
	$(MAKE) --no-print-directory slice-views
	mkdir -p build/signoff
	@date +"signoff: %F %T mqe_slice sign-off in the background, top to its final layout and hand-off views"
	status=0; \
	signoff run signoff/mqe_slice.toml -j 4 $(SIGNOFF_FLAGS) > build/signoff/mqe_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory top-final && $(MAKE) --no-print-directory handoff-files || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/mqe_slice.log; \
	date +"signoff: %F %T mqe_top sign-off, with make checks and the hand-off reports in the background"; \
	( $(MAKE) --no-print-directory -k checks; checks=$$?; \
	  $(MAKE) --no-print-directory handoff-reports handoff-list HANDOFF_REPORTS_FROM=build/checks && exit $$checks ) > build/signoff/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/mqe_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/signoff/checks.log; \
	date +"signoff: %F %T done"; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed, see above"; fi; \
	exit $$status
