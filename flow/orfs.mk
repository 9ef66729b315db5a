# The platform's flow, called as a sub-make. This file is an input of the synthesis stage,
# so a change here builds every stage again.
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/sorong_bst/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/sorong_bst/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4
# is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# serial: under a parallel make the platform's makefile asked for 2_1_floorplan.sdc
# before the step that writes it
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
