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

# The flow's own scripts and settings are no prerequisites in ORFS, so a stage older than
# any of them is cleaned first.
stale = $(if $(wildcard $(FLOW_RESULTS)/$(1)),$(shell find $(2) -newer $(FLOW_RESULTS)/$(1) | head -1))
SYNTH_INPUTS = flow/config.mk flow/synth.tcl flow/clock_gate_map.v
FLOORPLAN_INPUTS = $(SYNTH_INPUTS) flow/setup.tcl flow/pins.tcl flow/scan_insert.tcl flow/floorplan.tcl \
	flow/power_grid.tcl flow/power_grid_finish.tcl constraints/sorong_bst_func.sdc
PLACE_INPUTS = $(FLOORPLAN_INPUTS) flow/scan_stitch.tcl flow/eco.tcl flow/place_finish.tcl

.PHONY: flow-synth flow-floorplan flow-place flow-placed-checks flow-timing flow-check flow-check-selftest flow-ci flow-clean

flow-synth:
	$(if $(call stale,1_2_yosys.v,$(SYNTH_INPUTS)),$(ORFS) clean_synth)
	$(ORFS) synth

flow-floorplan: flow-synth
	$(if $(call stale,2_1_floorplan.odb,$(FLOORPLAN_INPUTS)),$(ORFS) clean_floorplan)
	$(ORFS) floorplan

flow-place: flow-floorplan
	$(if $(call stale,3_1_place_gp_skip_io.odb,$(PLACE_INPUTS)),$(ORFS) clean_place)
	$(ORFS) place

# constraints of both modes, macros, placement and supplies on the placed database
flow-placed-checks: flow-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=3_check_func CHECK_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=3_check_shift CHECK_MODE=shift
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed

# worst setup paths at the slow corner after placement
flow-timing: flow-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_timing

# floorplan and scan targets on the placed database and the flow settings
flow-check: flow-place
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb \
		--config flow/config.mk

flow-check-selftest: flow-place
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --selftest \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb \
		--config flow/config.mk

flow-ci: flow-placed-checks flow-check flow-check-selftest

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_BUILD)/selftest

# clock tree and global route
# ORFS's own cts and grt targets would rebuild from the RTL on its timestamps, so the
# steps run as do- targets here and are redone when their inputs change.
CTS_INPUTS = flow/config.mk flow/setup.tcl flow/clock.tcl flow/clock_trim.tcl flow/clock_after.tcl \
	flow/clock_report.tcl constraints/sorong_bst_func.sdc
GROUTE_INPUTS = flow/config.mk flow/setup.tcl flow/route_after.tcl flow/clock_report.tcl
current = $(and $(wildcard $(FLOW_RESULTS)/$(1)),$(if $(call stale,$(1),$(2)),,yes))

.PHONY: flow-cts flow-groute

flow-cts: flow-place
	$(if $(call current,4_cts.odb,$(FLOW_RESULTS)/3_place.odb $(CTS_INPUTS)),,$(ORFS) clean_cts && $(ORFS) do-cts)

flow-groute: flow-cts
	$(if $(call current,5_1_grt.odb,$(FLOW_RESULTS)/4_cts.odb $(GROUTE_INPUTS)),,$(ORFS) clean_route && $(ORFS) do-grt)
