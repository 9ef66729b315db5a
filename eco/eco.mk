# Release 1.2: STATUS bit 4 (STOPPED) added as a functional ECO on release 1.1's routed
# database. rtl/, tb/ and tests/cases/ stay release 1.1's; the change is the patch set in
# eco/, applied to copies under build/eco.
ECO_BUILD = $(CURDIR)/build/eco
ECO_RTL = $(ECO_BUILD)/rtl
ECO_FLOW_BUILD = $(ECO_BUILD)/flow
ECO_FLOW_RESULTS = $(ECO_FLOW_BUILD)/results/asap7/sorong_bst/base
ECO_RTL_FILES = $(sort $(wildcard rtl/*.sv)) $(wildcard rtl/macros/*.v)

.PHONY: eco-rtl eco-synth

# the patched RTL: a copy of rtl/ with eco/rtl.patch applied
eco-rtl: $(ECO_RTL)/.patched
$(ECO_RTL)/.patched: eco/rtl.patch $(ECO_RTL_FILES)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	cd $(ECO_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	touch $@

# The patched RTL through the project's synthesis script, in a flow folder of its own; its
# netlist is files.synth of the ECO's configuration.
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_FLOW_BUILD) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	VERILOG_FILES='$(addprefix $(ECO_RTL)/,$(notdir $(sort $(wildcard rtl/*.sv))))'
ECO_SYNTH_INPUTS = flow/config.mk flow/orfs.mk flow/stage.sh flow/synth.tcl flow/clock_gate_map.v \
	eco/rtl.patch $(sort $(wildcard rtl/*.sv)) constraints/sorong_bst_func.sdc

eco-synth: eco-rtl
	$(STAGE:$(FLOW_RESULTS)=$(ECO_FLOW_RESULTS)) eco_synth "" "$(ECO_ORFS) clean_synth" \
		"$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth" $(ECO_SYNTH_INPUTS)

# Registers whose next state differs, and their cones in the new netlist
ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7

.PHONY: eco-diff eco-patch

eco-diff: eco-synth flow-synth
	test -f $(ECO_BASE_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO_BUILD)/diff
	$(PYTHON) eco/cone_diff.py --old $(ECO_BASE_RESULTS)/1_2_yosys.v --new $(ECO_FLOW_RESULTS)/1_2_yosys.v \
		--platform $(ECO_PLATFORM) --out $(ECO_BUILD)/diff/patch.json --tcl $(ECO_BUILD)/diff/patch.tcl \
		--work $(ECO_BUILD)/diff/miter

# The ECO on release 1.1's routed database: the patch, routed incrementally
ECO_LAYOUT_INPUTS = eco/eco_patch.tcl eco/cone_diff.py $(ECO_BASE_RESULTS)/finish.digest
ECO_RUN = $(ECO_ORFS) run ECO_PATCH_TCL=$(ECO_BUILD)/diff/patch.tcl ECO_REPORT=$(ECO_BUILD)/eco_report.txt

eco-patch: eco-diff flow-finish
	test -f $(ECO_BASE_RESULTS)/6_final.odb
	$(STAGE:$(FLOW_RESULTS)=$(ECO_FLOW_RESULTS)) eco_patch eco_synth "rm -f $(ECO_FLOW_RESULTS)/eco_[0-9]_*" \
		"cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_FLOW_RESULTS)/eco_0_base.odb && \
		 cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_FLOW_RESULTS)/eco_0_base.sdc && \
		 $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/eco_patch.tcl RUN_LOG_NAME_STEM=eco_1_patch" $(ECO_LAYOUT_INPUTS)

# Parasitics and slack of the patched database, the flow's own repair on them (flavour swaps
# for the last setup and hold misses, which keep every wire), then the platform's finish
# (fill, final report and GDS), as for the released database
.PHONY: eco eco-views eco-signoff eco-picture

eco: eco-patch
	$(STAGE:$(FLOW_RESULTS)=$(ECO_FLOW_RESULTS)) eco_finish eco_patch \
		"rm -f $(ECO_FLOW_RESULTS)/eco_2_* $(ECO_FLOW_RESULTS)/5_* $(ECO_FLOW_RESULTS)/6_*" \
		"$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/eco_extract.tcl RUN_LOG_NAME_STEM=eco_2_extract && \
		 $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/eco_timing.tcl RUN_LOG_NAME_STEM=eco_3_timing \
			ECO_TIMING_REPORT=$(ECO_BUILD)/eco_timing.txt && \
		 cp $(ECO_FLOW_RESULTS)/eco_1_patch.odb $(ECO_FLOW_RESULTS)/5_3_fillcell.odb && \
		 cp $(ECO_FLOW_RESULTS)/eco_1_patch.sdc $(ECO_FLOW_RESULTS)/5_1_grt.sdc && \
		 cp $(ECO_FLOW_RESULTS)/eco_2_patch.spef $(ECO_FLOW_RESULTS)/5_4_eco.spef && \
		 $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_4_repair && \
		 $(ECO_ORFS) do-finish do-gds" eco/eco_extract.tcl eco/eco_timing.tcl flow/eco_route.tcl

# Views and sign-off of the ECO's database, then the project's own checks on it. The
# floorplan is release 1.1's. Fan-out is judged on the final database against release 1.1's
# final database, for the flops whose loads the ECO changed; the checks' self-tests read
# release 1.1's placed database, as in make signoff, and the folded comparisons' self-test
# the ECO's final one.
ECO_DATABASE = $(ECO_FLOW_RESULTS)/6_final.odb
ECO_CHECKS = FLOW_RESULTS=$(ECO_FLOW_RESULTS) SIGNOFF_CONFIG=signoff/sorong_bst_eco.toml \
	CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb CHECK_PLACED=$(FLOW_RESULTS)/3_place.odb \
	CHECK_DATABASE=$(ECO_DATABASE) CHECK_FANOUT_DATABASE=$(ECO_DATABASE) CHECK_UTILIZATION_PLACED=$(ECO_DATABASE) \
	CHECK_FANOUT_ARGS="--against $(FLOW_RESULTS)/6_final.odb --control-list eco/control_registers.txt" \
	CHECKS_BUILD=$(ECO_BUILD)/checks VIEWS_DIR=$(ECO_BUILD)/views RTL_DIR=$(ECO_RTL) SIM_BUILD=$(ECO_BUILD)/sim \
	CHECK_SPEF=$(ECO_BUILD)/views/sorong_bst_slow.spef

.PHONY: eco-own-checks

eco-views: eco
	$(MAKE) --no-print-directory views-write $(ECO_CHECKS)

eco-own-checks:
	status=0; \
	$(MAKE) --no-print-directory -k check-own-all check-own-selftest sim-four-state sim-scan-shift check-folded \
		$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-folded-selftest $(ECO_CHECKS) CHECK_PLACED=$(ECO_DATABASE) || status=1; \
	exit $$status

eco-signoff: eco-views eco-tb
	status=0; \
	$(MAKE) --no-print-directory views-check $(ECO_CHECKS) || status=1; \
	signoff run signoff/sorong_bst_eco.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# the layout with the ECO's cells (red), its flip-flops (yellow) and its rerouted nets (blue)
eco-picture:
	mkdir -p doc/images
	$(CHECK_PYTHON) eco/picture.py $(ECO_FLOW_RESULTS)/6_final.odb $(ECO_BUILD)/eco_report.txt \
		$(CURDIR)/doc/images/layout_eco.png
