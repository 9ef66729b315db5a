include flow/orfs.mk

# Stages
# Each stage runs through flow/stage.sh, which runs it again only when the content of its
# inputs, or the stage before, has changed: the platform's makefile judges by dates, so its
# do- targets are called here and never its file targets. Settings up to placement are in
# flow/config.mk, those of the clock tree and later in flow/config_late.mk.
STAGE = flow/stage.sh $(FLOW_RESULTS)
SYNTH_INPUTS = flow/config.mk flow/orfs.mk flow/stage.sh flow/synth.tcl flow/clock_gate_map.v \
	$(sort $(wildcard rtl/*.sv)) constraints/sorong_bst_func.sdc
FLOORPLAN_INPUTS = flow/setup.tcl flow/pins.tcl flow/scan_insert.tcl flow/floorplan.tcl \
	flow/power_grid.tcl flow/power_grid_finish.tcl
GLOBAL_PLACE_INPUTS = flow/clone.tcl flow/scan_stitch.tcl scripts/control_registers.txt
PLACE_INPUTS = flow/place_finish.tcl
CTS_INPUTS = flow/config_late.mk flow/clock.tcl flow/clock_trunk.tcl flow/clock_trim.tcl flow/clock_after.tcl \
	flow/clock_report.tcl flow/scan_restitch.tcl
GROUTE_INPUTS = flow/route_after.tcl
ROUTE_INPUTS =
ECO_INPUTS = flow/eco_extract.tcl flow/eco_route.tcl
FINISH_INPUTS =

.PHONY: flow-synth flow-floorplan flow-global-place flow-place flow-cts flow-groute flow-route flow-eco flow-finish \
	flow-placed-checks flow-timing flow-check flow-check-selftest flow-ci flow-clean

flow-synth:
	$(STAGE) synth "" "$(ORFS) clean_synth" "$(ORFS) do-yosys-canonicalize do-yosys do-1_synth" $(SYNTH_INPUTS)

flow-floorplan: flow-synth
	$(STAGE) floorplan synth "$(ORFS) clean_floorplan" "$(ORFS) do-floorplan" $(FLOORPLAN_INPUTS)

# global placement, then control registers cloned from its timing and scan stitched by location
flow-global-place: flow-floorplan
	$(STAGE) global_place floorplan "$(ORFS) clean_place" \
		"$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp" $(GLOBAL_PLACE_INPUTS)

flow-place: flow-global-place
	$(STAGE) place global_place "rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.*" \
		"$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc" $(PLACE_INPUTS)

# clock tree, with setup and hold repair at both corners after it
flow-cts: flow-place
	$(STAGE) cts place "$(ORFS) clean_cts" "$(ORFS) do-cts" $(CTS_INPUTS)

flow-groute: flow-cts
	$(STAGE) groute cts "$(ORFS) clean_route" "$(ORFS) do-5_1_grt" $(GROUTE_INPUTS)

flow-route: flow-groute
	$(STAGE) route groute "rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_*" \
		"$(ORFS) do-5_2_route do-5_3_fillcell" $(ROUTE_INPUTS)

# The last setup and hold misses on extracted parasitics are mended on the routed database
# by flavour swaps, which keep every wire. The extraction runs in a session of its own,
# because extract_parasitics drops the router's patch wires from the database it reads.
flow-eco: flow-route
	$(STAGE) eco route "rm -f $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/5_4_*" \
		"$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract && \
		 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco" $(ECO_INPUTS)

# metal fill, final report and GDS
flow-finish: flow-eco
	$(STAGE) finish eco "$(ORFS) clean_finish" "$(ORFS) do-finish do-gds" $(FINISH_INPUTS)

# CI stops at global placement. Its checks read that database, in which the standard cells
# are not legalized yet, so their legality, their distance from the macros and the supply
# grid's solve are judged on the legalized database only.
FLOW_CI_DATABASE = $(FLOW_RESULTS)/3_3_place_gp.odb

# constraints of both modes, macros and supplies
flow-placed-checks: flow-global-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=3_check_func \
		CHECK_MODE=func CHECK_DATABASE=$(FLOW_CI_DATABASE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=3_check_shift \
		CHECK_MODE=shift CHECK_DATABASE=$(FLOW_CI_DATABASE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed \
		CHECK_DATABASE=$(FLOW_CI_DATABASE) CHECK_LEGAL=0

# worst setup paths at the slow corner after placement
flow-timing: flow-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_timing

# floorplan and scan targets on the globally placed database and the flow settings
flow-check: flow-global-place
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_CI_DATABASE) \
		--config flow/config.mk --unlegalized

flow-check-selftest: flow-global-place
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --selftest \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_CI_DATABASE) \
		--config flow/config.mk --unlegalized

flow-ci: flow-placed-checks flow-check flow-check-selftest

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_BUILD)/selftest

