# Cloquet-MQE build

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

include flow/common/flow.mk
include flow/mqe_top/top.mk
include scripts/checks.mk

SLICE_RESULTS = build/mqe_slice/results/asap7/mqe_slice/base
SLICE_FLOW = $(call orfs,mqe_slice)
SLICE_SCRIPTS = flow/common/setup.tcl flow/common/helpers.tcl flow/mqe_slice/setup.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final
.PHONY: slice-check slice-clean

slice-synth:
	$(call restart,$(SLICE_RESULTS)/1_2_yosys.v,$(wildcard rtl/*.v rtl/*.vh) constraints/mqe_common.sdc $(wildcard constraints/mqe_slice*.sdc) flow/mqe_slice/config.mk flow/common/flow.mk)
	$(SLICE_FLOW) synth

slice-floorplan: slice-synth
	$(call restart,$(SLICE_RESULTS)/2_1_floorplan.odb,$(SLICE_RESULTS)/1_2_yosys.v flow/mqe_slice/config.mk $(SLICE_SCRIPTS) flow/mqe_slice/floorplan.tcl flow/mqe_slice/pdn.tcl flow/common/scan_swap.tcl)
	$(SLICE_FLOW) floorplan

slice-place: slice-floorplan
	$(call restart,$(SLICE_RESULTS)/3_3_place_gp.odb,$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_SCRIPTS) flow/common/scan_stitch.tcl)
	$(SLICE_FLOW) place
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing \
		MQE_REPORT_DB=3_place.odb MQE_REPORT=$(CURDIR)/build/mqe_slice/place_timing.rpt
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=3_place_image \
		MQE_IMAGE_DB=3_place.odb MQE_IMAGE=$(CURDIR)/build/mqe_slice/place.png

slice-cts: slice-place
	$(call restart,$(SLICE_RESULTS)/4_1_cts.odb,$(SLICE_RESULTS)/3_place.odb $(SLICE_SCRIPTS) flow/mqe_slice/clock.tcl flow/mqe_slice/clock_repair.tcl)
	$(SLICE_FLOW) cts

slice-route: slice-cts
	$(SLICE_FLOW) route

slice-final: slice-route
	$(SLICE_FLOW) finish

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
	@echo "test: every step passed"

test-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	mkdir -p build
	python3 model/gen_cases.py > build/gen_cases.log
	git diff --exit-code --stat tests/cases

test-function:
	signoff lock
	signoff run signoff/mqe_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out build/ci/mqe_top
	signoff run signoff/mqe_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out build/ci/mqe_slice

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
