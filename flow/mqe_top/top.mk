# Cloquet-MQE top level flow

# The top runs at a fixed thread count of its own, so that its runs repeat.
TOP_THREADS = 4

TOP_RESULTS = build/mqe_top/results/asap7/mqe_top/base
TOP_VIEWS = build/mqe_top/slice
TOP_RTL = $(filter-out rtl/mqe_slice%,$(wildcard rtl/mqe_*.v)) rtl/mqe_params.vh \
	constraints/mqe_common.sdc $(wildcard constraints/mqe_top*.sdc)
TOP_SCRIPTS = flow/common/setup.tcl flow/common/helpers.tcl flow/mqe_top/setup.tcl
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/mqe_top/config.mk \
	WORK_HOME=$(CURDIR)/build/mqe_top \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SLICE_VIEWS=$(CURDIR)/$(TOP_VIEWS)

# The views are cut from the slice's placed database. SLICE_WORK names another run of the
# slice, whose placement this makefile then leaves alone.
SLICE_WORK ?= build/mqe_slice
SLICE_STAGE ?= 3_place
SLICE_DB = $(SLICE_WORK)/results/asap7/mqe_slice/base/$(SLICE_STAGE).odb
SLICE_VIEW_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/mqe_slice/config.mk \
	WORK_HOME=$(CURDIR)/$(SLICE_WORK) \
	LOG_DIR=$(CURDIR)/build/mqe_top/logs/slice_views \
	NUM_CORES=$(TOP_THREADS) \
	SLICE_STAGE=$(SLICE_STAGE) \
	SLICE_VIEWS=$(CURDIR)/$(TOP_VIEWS) \
	run RUN_SCRIPT=$(CURDIR)/flow/mqe_top/abstract.tcl

.PHONY: top-abstract top-synth top-floorplan top-place top-check top-clean

top-abstract: $(TOP_VIEWS)/mqe_slice_fast.lib

# Write one corner a session, the fast one last
# The top's flow reads the slow and fast views. Sign-off also times the typical corner,
# which the slice's settings leave out, so its libraries are named here.
$(TOP_VIEWS)/mqe_slice_fast.lib: $(SLICE_DB) flow/mqe_top/abstract.tcl
	rm -f $(TOP_VIEWS)/mqe_slice*
	$(SLICE_VIEW_FLOW) CORNERS=typical RUN_LOG_NAME_STEM=typical \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
	$(SLICE_VIEW_FLOW) CORNERS=slow RUN_LOG_NAME_STEM=slow
	$(SLICE_VIEW_FLOW) CORNERS=fast RUN_LOG_NAME_STEM=fast

ifeq ($(SLICE_WORK),build/mqe_slice)
$(SLICE_DB): slice-place
endif

top-synth: top-abstract
	$(call restart,$(TOP_RESULTS)/1_2_yosys.v,$(TOP_RTL) $(TOP_VIEWS)/mqe_slice_slow.lib)
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(call restart,$(TOP_RESULTS)/2_1_floorplan.odb,flow/mqe_top/config.mk $(TOP_SCRIPTS) \
		flow/mqe_top/outline.tcl flow/mqe_top/floorplan.tcl flow/mqe_top/boundary.tcl flow/mqe_top/layer_rc.tcl \
		flow/common/scan_swap.tcl \
		$(TOP_VIEWS)/mqe_slice.lef)
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(call restart,$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_SCRIPTS) flow/common/scan_stitch.tcl flow/mqe_top/release.tcl)
	$(TOP_FLOW) place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing \
		MQE_REPORT_DB=3_place.odb MQE_REPORT=$(CURDIR)/build/mqe_top/place_timing.rpt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=3_place_image \
		MQE_IMAGE_DB=3_place.odb MQE_IMAGE=$(CURDIR)/build/mqe_top/place.png

.PHONY: top-cts top-grt top-route top-final

top-cts: top-place
	$(call restart,$(TOP_RESULTS)/4_1_cts.odb,$(TOP_RESULTS)/3_place.odb $(TOP_SCRIPTS) \
		flow/mqe_top/clock.tcl flow/mqe_top/clock_tree.tcl)
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) grt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=5_grt_image \
		MQE_IMAGE_DB=5_1_grt.odb MQE_IMAGE=$(CURDIR)/build/mqe_top/grt.png

top-route: top-grt
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=6_final_image \
		MQE_IMAGE_DB=6_final.odb MQE_IMAGE=$(CURDIR)/build/mqe_top/final.png

# Hold the placed top to its floorplan targets. CHECK_DB names another database.
top-check:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan \
		CHECK_DB=$(if $(CHECK_DB),$(abspath $(CHECK_DB)),$(CURDIR)/$(TOP_RESULTS)/3_place.odb)

top-clean:
	rm -rf build/mqe_top
