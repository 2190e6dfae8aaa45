# Cloquet-MQE flow settings for every level

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Runs repeat exactly only at a fixed thread count.
FLOW_THREADS = 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4
# has no scan twin. The scan flops stay usable, so that repair can size them once swapped.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# $(call orfs,LEVEL) runs the ORFS makefile for one level in build/LEVEL
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# $(call restart,FILE,INPUTS) removes a saved stage that is older than one of its inputs,
# so that the flow picks up again from that stage.
restart = @for input in $(2); do \
	if [ -e $(1) ] && [ $$input -nt $(1) ]; then \
		echo "flow: $$input changed, rebuilding from $(notdir $(1))"; rm -f $(1); break; \
	fi; \
done
