# Cloquet-MQE top level flow

TOP_RESULTS = build/mqe_top/results/asap7/mqe_top/base
TOP_VIEWS = build/mqe_slice/views
TOP_RTL = $(filter-out rtl/mqe_slice%,$(wildcard rtl/mqe_*.v)) rtl/mqe_params.vh \
	constraints/mqe_common.sdc $(wildcard constraints/mqe_top*.sdc)
# Every stage that times the top reads its constraints, so they are inputs of each.
TOP_SDC = $(filter %.sdc,$(TOP_RTL))
TOP_SCRIPTS = flow/common/setup.tcl flow/common/helpers.tcl flow/mqe_top/setup.tcl
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/mqe_top/config.mk \
	WORK_HOME=$(CURDIR)/build/mqe_top \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SLICE_VIEWS=$(CURDIR)/$(TOP_VIEWS)

# The slice's views
# make slice-views writes the slice's LEF and one Liberty view a corner, each from its
# routed database in a session of its own.
top-abstract: slice-views

top-synth: top-abstract
	$(call restart_synth,$(TOP_RESULTS),$(TOP_RTL) $(TOP_VIEWS)/mqe_slice_slow.lib)
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(call restart,$(TOP_RESULTS)/2_1_floorplan.odb,$(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) flow/mqe_top/config.mk $(TOP_SCRIPTS) \
		flow/mqe_top/outline.tcl flow/mqe_top/floorplan.tcl flow/mqe_top/boundary.tcl flow/mqe_top/layer_rc.tcl flow/mqe_top/pdn.tcl flow/mqe_top/edge_pins.tcl \
		flow/common/scan_swap.tcl \
		$(TOP_VIEWS)/mqe_slice.lef)
	$(TOP_FLOW) floorplan
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mqe_top/bumps.tcl RUN_LOG_NAME_STEM=2_bumps \
		MQE_BUMP_DB=$(CURDIR)/$(TOP_RESULTS)/2_floorplan.odb MQE_BUMP_SOURCES=$(CURDIR)/build/mqe_top/bump_sources.toml
	@if ! grep '^sources\.' signoff/mqe_top.toml | diff - build/mqe_top/bump_sources.toml; then \
		echo "flow: the bump sites in signoff/mqe_top.toml are not those of this grid (build/mqe_top/bump_sources.toml)"; \
		exit 1; \
	fi

top-place: top-floorplan
	$(call restart,$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) $(TOP_SCRIPTS) \
		flow/common/scan_stitch.tcl flow/mqe_top/place.tcl flow/mqe_top/release.tcl flow/mqe_top/feet.tcl flow/mqe_top/feet_place.tcl)
	$(TOP_FLOW) place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing \
		MQE_REPORT_DB=3_place.odb MQE_REPORT=$(CURDIR)/build/mqe_top/place_timing.rpt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=3_place_image \
		MQE_IMAGE_DB=3_place.odb MQE_IMAGE=$(CURDIR)/build/mqe_top/place.png

.PHONY: top-cts top-grt top-route top-final top-views handoff

top-cts: top-place
	$(call restart,$(TOP_RESULTS)/4_1_cts.odb,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_SCRIPTS) \
		flow/mqe_top/clock.tcl flow/mqe_top/clock_tree.tcl flow/mqe_top/feet.tcl flow/mqe_top/earliest.tcl flow/mqe_top/slice_outputs.tcl \
		$(SLICE_RESULTS)/6_final.spef)
	$(TOP_FLOW) cts
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=4_cts_timing \
		MQE_REPORT_DB=4_cts.odb MQE_REPORT=$(CURDIR)/build/mqe_top/cts_timing.rpt

top-grt: top-cts
	$(call restart,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_RESULTS)/4_1_cts.odb $(TOP_SDC) flow/mqe_top/config.mk $(TOP_SCRIPTS) flow/mqe_top/feet.tcl flow/mqe_top/global_route.tcl flow/mqe_top/route_layers.tcl \
		flow/mqe_top/earliest.tcl flow/mqe_top/slice_outputs.tcl flow/mqe_top/port_reference.tcl flow/mqe_top/global_route_post.tcl)
	$(TOP_FLOW) grt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=5_grt_image \
		MQE_IMAGE_DB=5_1_grt.odb MQE_IMAGE=$(CURDIR)/build/mqe_top/grt.png

# The ECO stage runs between detailed routing and fill (flow/mqe_top/eco.tcl, with the
# steps in flow/common/eco.tcl) on the wires that extract.tcl extracts from the detailed
# route in a session of its own. It changes cells only among their threshold flavours, so
# the detailed route stands as it is. The flow's own dates rebuild both after a new
# detailed route, so only the scripts are inputs here.
top-route: top-grt
	$(call restart,$(TOP_RESULTS)/5_2_route.odb,$(TOP_RESULTS)/5_1_grt.odb)
	$(call restart,$(TOP_RESULTS)/5_3_fillcell.odb,$(TOP_SDC) $(TOP_SCRIPTS) constraints/mqe_slice.sdc flow/common/port_groups.tcl flow/mqe_top/budgets.tcl flow/mqe_top/eco.tcl flow/mqe_top/slice_outputs.tcl flow/mqe_top/earliest.tcl flow/mqe_top/port_reference.tcl flow/common/eco.tcl flow/common/extract.tcl)
	$(TOP_FLOW) $(CURDIR)/$(TOP_RESULTS)/5_2_route.odb
	$(call extract,$(TOP_RESULTS),$(TOP_FLOW))
	$(TOP_FLOW) route

top-final: top-route
	$(call restart,$(TOP_RESULTS)/6_1_fill.odb,$(TOP_RESULTS)/5_route.odb)
	$(call finish,$(TOP_RESULTS),$(TOP_FLOW))
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=6_final_image \
		MQE_IMAGE_DB=6_final.odb MQE_IMAGE=$(CURDIR)/build/mqe_top/final.png

# Hand-off views for the chip
# make top-views writes the top's abstract, one timing view a corner, each in a session of
# its own, and the constraints of each mode as one file that sources nothing. make
# handoff-slice-views writes the same for the slice. make handoff adds the layouts,
# netlists and parasitics of both levels and the flat timing and clock reports, and ends
# with make handoff-list, which lists the folder and fails on a missing or empty view.
# HANDOFF names another folder.
HANDOFF ?= build/handoff
HANDOFF_DIR = $(abspath $(HANDOFF))
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

.PHONY: handoff-slice-views handoff-files handoff-reports handoff-list

top-views: top-final
	$(call restart,$(HANDOFF_DIR)/mqe_top_fast.lib,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
		flow/mqe_top/views.tcl flow/mqe_top/earliest.tcl flow/common/views.tcl flow/common/helpers.tcl flow/mqe_top/config.mk $(TOP_SDC) \
		$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/mqe_slice_$(corner).lib))
	@if [ ! -e $(HANDOFF_DIR)/mqe_top_fast.lib ]; then \
		rm -f $(HANDOFF_DIR)/mqe_top.lef $(HANDOFF_DIR)/mqe_top_*.lib $(HANDOFF_DIR)/mqe_top_*.sdc $(HANDOFF_DIR)/mqe_top_*.txt; \
		for mode in $(HANDOFF_MODES); do \
			$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mqe_top/views.tcl RUN_LOG_NAME_STEM=views_$$mode \
				MQE_VIEWS=$(HANDOFF_DIR) MQE_VIEW_MODE=$$mode \
				MQE_VIEWS_SDC=$(CURDIR)/constraints/mqe_top_$$mode.sdc || exit 1; \
		done; \
		for corner in $(HANDOFF_CORNERS); do \
			$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mqe_top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
				CORNERS=$$corner MQE_VIEWS=$(HANDOFF_DIR) \
				MQE_VIEWS_SDC=$(CURDIR)/constraints/mqe_top_views.sdc || exit 1; \
		done; \
	fi

# The slice's views for the top (make slice-views) leave scan_en free, as the top's flow
# needs. These hold it as sign-off does, like the top's own.
handoff-slice-views: slice-final
	$(call restart,$(HANDOFF_DIR)/mqe_slice_fast.lib,$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef \
		flow/mqe_slice/views.tcl flow/mqe_top/earliest.tcl flow/common/views.tcl flow/common/helpers.tcl flow/mqe_slice/config.mk \
		constraints/mqe_common.sdc $(wildcard constraints/mqe_slice*.sdc))
	@if [ ! -e $(HANDOFF_DIR)/mqe_slice_fast.lib ]; then \
		rm -f $(HANDOFF_DIR)/mqe_slice.lef $(HANDOFF_DIR)/mqe_slice_*.lib $(HANDOFF_DIR)/mqe_slice_*.sdc $(HANDOFF_DIR)/mqe_slice_*.txt; \
		for mode in $(HANDOFF_MODES); do \
			$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mqe_slice/views.tcl RUN_LOG_NAME_STEM=handoff_$$mode \
				MQE_VIEWS=$(HANDOFF_DIR) MQE_VIEW_STAGE=6_final MQE_VIEW_MODE=$$mode \
				MQE_VIEWS_SDC=$(CURDIR)/constraints/mqe_slice_$$mode.sdc || exit 1; \
		done; \
		for corner in $(HANDOFF_CORNERS); do \
			$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mqe_slice/views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
				CORNERS=$$corner MQE_VIEWS=$(HANDOFF_DIR) MQE_VIEW_STAGE=6_final MQE_VIEW_CHIP=1 \
				MQE_VIEWS_SDC=$(CURDIR)/constraints/mqe_slice_views.sdc || exit 1; \
		done; \
	fi

# Write the flat timing and clock reports
# Their verdicts belong to make checks. A report that judges a miss is still handed off,
# and a run that stops leaves its report missing, which handoff-list reports. Where make
# checks has just timed the same layouts (make signoff), HANDOFF_REPORTS_FROM names its
# folder and the reports are copied from there instead of timed again.
handoff-reports:
ifneq ($(HANDOFF_REPORTS_FROM),)
	mkdir -p $(HANDOFF_DIR)/reports
	cp $(addprefix $(HANDOFF_REPORTS_FROM)/,flat_timing_*.rpt flat_paths_*.rpt clock_report*.rpt) $(HANDOFF_DIR)/reports/ || \
		echo "handoff: a flat timing or clock report is missing from $(HANDOFF_REPORTS_FROM)"
else
	$(MAKE) --no-print-directory -k check-flat-timing check-clock CHECKS_DIR=$(HANDOFF_DIR)/reports || \
		echo "handoff: a flat timing or clock report judged a miss or stopped, see $(HANDOFF)/reports"
endif
	python3 scripts/clock_tables.py $(addprefix $(HANDOFF_DIR)/reports/,clock_report.rpt clock_report_func_fast.rpt \
		clock_report_shift_slow.rpt clock_report_shift_fast.rpt) --run "commit $$(git rev-parse --short HEAD)" \
		-o $(HANDOFF_DIR)/reports/clock_tables.rst || \
		echo "handoff: the clock tables were not written, see above"

handoff-list:
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" scripts/handoff_list.sh $(HANDOFF_DIR)

handoff-files: top-views handoff-slice-views
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/mqe_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/mqe_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/mqe_top.spef
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF_DIR)/mqe_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF_DIR)/mqe_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF_DIR)/mqe_slice.spef

handoff: handoff-files
	$(MAKE) --no-print-directory handoff-reports
	$(MAKE) --no-print-directory handoff-list

# Hold the placed top to its floorplan targets. CHECK_DB names another database.
top-check:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan \
		CHECK_DB=$(if $(CHECK_DB),$(abspath $(CHECK_DB)),$(CURDIR)/$(TOP_RESULTS)/3_place.odb)

top-clean:
	rm -rf build/mqe_top
