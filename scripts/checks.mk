CHECKS_BUILD ?= $(CURDIR)/build/checks
CHECK_FLOORPLAN ?= $(FLOW_RESULTS)/2_floorplan.odb
CHECK_PLACED ?= $(FLOW_RESULTS)/3_place.odb
CHECK_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
CHECK_SPEF ?=
CHECK_FANOUT_DATABASE ?= $(CHECK_PLACED)
CHECK_UTILIZATION_PLACED ?= $(CHECK_PLACED)

CHECK_PYTHON = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PYTHONDONTWRITEBYTECODE=1 \
	openroad -no_init -no_splash -exit -threads 4 -python
CHECK_LIBERTY = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
CHECK_TIMING = --liberty $(CHECK_LIBERTY) \
	--sdc constraints/sorong_bst_func.sdc --rc flow/setup.tcl \
	--rcx-rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	$(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

.PHONY: check-clock check-vt check-stages check-fanout check-utilization check-scan-order check-own-all check-own-selftest

# targets the sign-off command does not measure
check-clock:
	$(CHECK_PYTHON) scripts/check_clock_tree.py $(CHECK_DATABASE) $(CHECK_TIMING)

check-vt:
	$(CHECK_PYTHON) scripts/check_vt_share.py $(CHECK_DATABASE)

check-stages:
	$(CHECK_PYTHON) scripts/check_stage_slack.py $(CHECK_DATABASE) $(CHECK_TIMING)

check-fanout:
	$(CHECK_PYTHON) scripts/check_control_fanout.py $(CHECK_FANOUT_DATABASE) $(CHECK_FANOUT_ARGS)

check-utilization:
	$(CHECK_PYTHON) scripts/check_utilization.py --floorplan $(CHECK_FLOORPLAN) --placed $(CHECK_UTILIZATION_PLACED)

# chains stitched by clock group after the tree (flow/scan_restitch.tcl)
check-scan-order:
	$(CHECK_PYTHON) scripts/check_scan_order.py $(CHECK_DATABASE)

check-own-all: check-clock check-vt check-stages check-fanout check-utilization check-scan-order

# The sign-off command's two comparisons, with the RTL and with the synthesized netlist, on the
# final database with each register copy of the clone step folded into its original. They stand
# in for rtl and equiv on the final netlist, which leave copies without a partner (rtl nearly all
# of them, equiv two). scripts/fold_copies.py first checks that every copy takes its original's
# data inputs and clock. Nothing fails under a pending row on the folded database, which the
# command reports as a failed item unless the row's reason starts with tool: (then as a note),
# so scripts/check_rtl_items.py judges each comparison's own items from the report and sets only
# that one aside.
CHECK_FOLDED ?= $(CHECKS_BUILD)/final_folded.odb
compare_items = signoff run $(SIGNOFF_CONFIG) --only $(1) -j $(SIGNOFF_JOBS) -D database=$(2) --out $(3) \
	> $(3).log 2>&1; tail -n 12 $(3).log; $(PYTHON) scripts/check_rtl_items.py $(3)/report.json $(1)

# a comparison that must fail on a bad database with FAIL on its registers and exit status 1
compare_fails = status=0; { $(call compare_items,$(1),$(2),$(3)); } > $(3)_selftest.log 2>&1 || status=$$?; \
	cat $(3)_selftest.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL $(1) items:.*registers" $(3)_selftest.log; then \
		echo "self-test $(1): expected FAIL on registers with exit status 1, got $$status"; exit 1; fi; \
	echo "self-test $(1): failed on its bad input"

.PHONY: check-folded check-folded-selftest
check-folded:
	mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/fold_copies.py $(CHECK_DATABASE) $(CHECK_FOLDED)
	status=0; \
	$(call compare_items,rtl,$(CHECK_FOLDED),$(CHECKS_BUILD)/rtl_folded) || status=1; \
	$(call compare_items,equiv,$(CHECK_FOLDED),$(CHECKS_BUILD)/equiv_folded) || status=1; \
	exit $$status

# The copy check fails with one copy's D on another register's D net, and both comparisons fail
# on the folded placed database with one register's input inverted.
check-folded-selftest:
	mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/make_bad_database.py copy $(CHECK_PLACED) $(CHECKS_BUILD)/bad_copy.odb
	@$(call expect_fail,copies,scripts/fold_copies.py $(CHECKS_BUILD)/bad_copy.odb $(CHECKS_BUILD)/bad_copy_folded.odb)
	$(CHECK_PYTHON) scripts/make_bad_database.py logic $(CHECK_PLACED) $(CHECKS_BUILD)/bad_logic_placed.odb
	$(CHECK_PYTHON) scripts/fold_copies.py $(CHECKS_BUILD)/bad_logic_placed.odb $(CHECKS_BUILD)/bad_logic_folded.odb
	@$(call compare_fails,rtl,$(CHECKS_BUILD)/bad_logic_folded.odb,$(CHECKS_BUILD)/rtl_bad_logic)
	@$(call compare_fails,equiv,$(CHECKS_BUILD)/bad_logic_folded.odb,$(CHECKS_BUILD)/equiv_bad_logic)

# Each check must fail on its bad input with exit status 1 and a FAIL line. Status 2 means
# that the check could not run, which does not count.
expect_fail = mkdir -p $(CHECKS_BUILD); status=0; \
	$(CHECK_PYTHON) $(2) > $(CHECKS_BUILD)/selftest_$(1).log 2>&1 || status=$$?; \
	grep -v STA-1212 $(CHECKS_BUILD)/selftest_$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q FAIL $(CHECKS_BUILD)/selftest_$(1).log; then \
		echo "self-test $(1): expected FAIL with exit status 1, got $$status"; exit 1; fi; \
	echo "self-test $(1): failed on its bad input"

check-own-selftest:
	mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/make_bad_database.py slvt $(CHECK_PLACED) $(CHECKS_BUILD)/bad_slvt.odb --amount 40
	$(CHECK_PYTHON) scripts/make_bad_database.py loads $(CHECK_PLACED) $(CHECKS_BUILD)/bad_loads.odb --amount 30
	$(CHECK_PYTHON) scripts/make_bad_database.py area $(CHECK_FLOORPLAN) $(CHECKS_BUILD)/bad_floorplan_area.odb --amount 58
	$(CHECK_PYTHON) scripts/make_bad_database.py area $(CHECK_PLACED) $(CHECKS_BUILD)/bad_placed_area.odb --amount 72
	$(CHECK_PYTHON) scripts/make_bad_database.py stage $(CHECK_PLACED) $(CHECKS_BUILD)/bad_stage.odb
	@$(call expect_fail,clock,scripts/check_clock_tree.py $(CHECK_PLACED) $(CHECK_TIMING))
	@$(call expect_fail,vt,scripts/check_vt_share.py $(CHECKS_BUILD)/bad_slvt.odb)
	@$(call expect_fail,stages,scripts/check_stage_slack.py $(CHECKS_BUILD)/bad_stage.odb $(CHECK_TIMING) --max-spread-ps 10000)
	@$(call expect_fail,fanout,scripts/check_control_fanout.py $(CHECKS_BUILD)/bad_loads.odb)
	@$(call expect_fail,scan_order,scripts/check_scan_order.py $(CHECK_PLACED))
	$(CHECK_PYTHON) scripts/check_scan_order.py --selftest $(CHECK_DATABASE)
	@grep -Eq '^over the limit: u_forward_fft\.u_stage1\.(real|imag)_(output|feedback)_(plus|minus)' \
		$(CHECKS_BUILD)/selftest_fanout.log || \
		{ echo "self-test fanout: the select flop with loads behind an inverter is not over the limit"; exit 1; }
	@$(call expect_fail,floorplan_utilization,scripts/check_utilization.py --floorplan $(CHECKS_BUILD)/bad_floorplan_area.odb)
	@$(call expect_fail,placed_utilization,scripts/check_utilization.py --placed $(CHECKS_BUILD)/bad_placed_area.odb)
