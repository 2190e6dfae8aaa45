# Cloquet-MQE flow settings for every level

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4
# has no scan twin. The scan flops stay usable, so that repair can size them once swapped.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# $(call orfs,LEVEL) runs the ORFS makefile for one level in build/LEVEL
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# $(call restart,FILE,INPUTS) decides by content, not by date, whether a saved stage stands.
# The sum of its inputs is kept beside it. Where the sum still matches, the stage's results
# are touched in order and then its logs, since the flow's final report is a log that the
# final views depend on, so that a checkout laid anew over an old build folder keeps its
# stages. Where it differs, the stage is removed and the flow picks up again from it.
restart = @mkdir -p $(dir $(1)); \
	sum=$$(cat $(2) /dev/null | sha256sum | cut -c1-64); \
	if [ -e $(1) ] && [ -e $(1).inputs ]; then \
		if [ "$$(cat $(1).inputs)" = "$$sum" ]; then \
			for file in $$(ls $(dir $(1))$(firstword $(subst _, ,$(notdir $(1))))_* | sort); do touch $$file; done; \
			for file in $$(ls $(subst /results/,/logs/,$(dir $(1)))$(firstword $(subst _, ,$(notdir $(1))))_* 2>/dev/null | sort); do touch $$file; done; \
		else \
			echo "flow: inputs of $(notdir $(1)) changed, rebuilding from it"; rm -f $(1); \
		fi; \
	fi; \
	echo "$$sum" > $(1).inputs

# $(call extract,RESULTS,FLOW) extracts the detailed route's wires for the ECO, unless the
# extraction is newer than the route
extract = @if [ ! -e $(1)/5_eco.spef ] || [ $(1)/5_2_route.odb -nt $(1)/5_eco.spef ]; then \
		rm -f $(1)/5_3_fillcell.odb; \
		$(2) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=5_2_extract || exit 1; \
	fi

# $(call finish,RESULTS,FLOW) runs the final stage unless its layout stands. The flow's merge
# rule depends on a phony check, so every finish merges the GDS again with new time stamps
# in it, which makes the level's last sign-off run stale. The merge's KLayout technology
# file names the LEF files by paths relative to the real folder that it was written for, and
# KLayout resolves them from the real folder of the layout, so a build folder moved or copied
# to another depth would merge with no cell LEF. The file is written again for every finish.
finish = @if [ ! -e $(1)/6_1_fill.odb ] || [ ! -e $(1)/6_final.gds ] || [ $(1)/5_route.odb -nt $(1)/6_final.gds ]; then \
		rm -f $(subst /results/,/objects/,$(1))/klayout.lyt; \
		$(2) finish || exit 1; \
	fi
