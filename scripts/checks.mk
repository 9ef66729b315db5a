CHECKS_BUILD ?= $(CURDIR)/build/checks
CHECK_FLOORPLAN ?= $(FLOW_RESULTS)/2_floorplan.odb
CHECK_PLACED ?= $(FLOW_RESULTS)/3_place.odb
CHECK_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
CHECK_SPEF ?=

CHECK_PYTHON = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PYTHONDONTWRITEBYTECODE=1 \
	openroad -no_init -no_splash -exit -threads 4 -python
CHECK_LIBERTY = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
CHECK_TIMING = --liberty $(CHECK_LIBERTY) \
	--sdc constraints/sorong_bst_func.sdc --rc flow/setup.tcl \
	--rcx-rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	$(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

.PHONY: check-clock check-vt check-stages check-fanout check-utilization check-own-all check-own-selftest

# targets the sign-off command does not measure
check-clock:
	$(CHECK_PYTHON) scripts/check_clock_tree.py $(CHECK_DATABASE) $(CHECK_TIMING)

check-vt:
	$(CHECK_PYTHON) scripts/check_vt_share.py $(CHECK_DATABASE)

check-stages:
	$(CHECK_PYTHON) scripts/check_stage_slack.py $(CHECK_DATABASE) $(CHECK_TIMING)

check-fanout:
	$(CHECK_PYTHON) scripts/check_control_fanout.py $(CHECK_PLACED)

check-utilization:
	$(CHECK_PYTHON) scripts/check_utilization.py --floorplan $(CHECK_FLOORPLAN) --placed $(CHECK_PLACED)

check-own-all: check-clock check-vt check-stages check-fanout check-utilization

# The sign-off command's RTL comparison on the database just before the clone step after global
# placement. It stands in for the comparison of the final netlist, which does not pair the
# registers that the clone step adds (equiv compares the final netlist with the synthesized one).
# Nothing fails under the rtl pending row on this database, which the command reports as a
# failed item unless the row's reason starts with tool: (then as a note), so
# scripts/check_rtl_items.py judges the comparison's own items from the report and sets only
# that one aside.
CHECK_BEFORE_CLONE ?= $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
rtl_items = signoff run $(SIGNOFF_CONFIG) --only rtl -j $(SIGNOFF_JOBS) -D database=$(1) --out $(2) \
	> $(2).log 2>&1; tail -n 12 $(2).log; $(PYTHON) scripts/check_rtl_items.py $(2)/report.json

.PHONY: check-rtl-before-clone check-rtl-before-clone-selftest
check-rtl-before-clone:
	mkdir -p $(CHECKS_BUILD)
	$(call rtl_items,$(CHECK_BEFORE_CLONE),$(CHECKS_BUILD)/rtl_before_clone)

# the same comparison fails on that database with one register's input inverted
check-rtl-before-clone-selftest:
	mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/make_bad_database.py logic $(CHECK_BEFORE_CLONE) $(CHECKS_BUILD)/bad_logic.odb
	@status=0; { $(call rtl_items,$(CHECKS_BUILD)/bad_logic.odb,$(CHECKS_BUILD)/rtl_bad_logic); } \
		> $(CHECKS_BUILD)/selftest_rtl.log 2>&1 || status=$$?; cat $(CHECKS_BUILD)/selftest_rtl.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL rtl items:.*registers" $(CHECKS_BUILD)/selftest_rtl.log; then \
		echo "self-test rtl: expected FAIL on registers with exit status 1, got $$status"; exit 1; fi; \
	echo "self-test rtl: failed on its bad input"

# The command's comparison with the synthesized netlist on the final database with each register
# copy of the clone step folded into its original, standing in for equiv, which leaves two
# copies without a partner. scripts/fold_copies.py first checks that every copy takes its
# original's data inputs; equiv itself proves the clocks and resets of every register, copies
# included. The items are judged as for the RTL comparison above.
CHECK_FOLDED ?= $(CHECKS_BUILD)/final_folded.odb
equiv_items = signoff run $(SIGNOFF_CONFIG) --only equiv -j $(SIGNOFF_JOBS) -D database=$(1) --out $(2) \
	> $(2).log 2>&1; tail -n 12 $(2).log; $(PYTHON) scripts/check_rtl_items.py $(2)/report.json equiv

.PHONY: check-equiv-folded check-equiv-folded-selftest
check-equiv-folded:
	mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/fold_copies.py $(CHECK_DATABASE) $(CHECK_FOLDED)
	$(call equiv_items,$(CHECK_FOLDED),$(CHECKS_BUILD)/equiv_folded)

# the copy check fails with one copy's D on another register's D net, and the comparison fails on
# the folded placed database with one register's input inverted
check-equiv-folded-selftest:
	mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/make_bad_database.py copy $(CHECK_PLACED) $(CHECKS_BUILD)/bad_copy.odb
	@$(call expect_fail,copies,scripts/fold_copies.py $(CHECKS_BUILD)/bad_copy.odb $(CHECKS_BUILD)/bad_copy_folded.odb)
	$(CHECK_PYTHON) scripts/make_bad_database.py logic $(CHECK_PLACED) $(CHECKS_BUILD)/bad_logic_placed.odb
	$(CHECK_PYTHON) scripts/fold_copies.py $(CHECKS_BUILD)/bad_logic_placed.odb $(CHECKS_BUILD)/bad_logic_folded.odb
	@status=0; { $(call equiv_items,$(CHECKS_BUILD)/bad_logic_folded.odb,$(CHECKS_BUILD)/equiv_bad_logic); } \
		> $(CHECKS_BUILD)/selftest_equiv.log 2>&1 || status=$$?; cat $(CHECKS_BUILD)/selftest_equiv.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL equiv items:.*registers" $(CHECKS_BUILD)/selftest_equiv.log; then \
		echo "self-test equiv: expected FAIL on registers with exit status 1, got $$status"; exit 1; fi; \
	echo "self-test equiv: failed on its bad input"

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
	@grep -Eq '^over the limit: u_forward_fft\.u_stage1\.(real|imag)_(output|feedback)_(plus|minus)' \
		$(CHECKS_BUILD)/selftest_fanout.log || \
		{ echo "self-test fanout: the select flop with loads behind an inverter is not over the limit"; exit 1; }
	@$(call expect_fail,floorplan_utilization,scripts/check_utilization.py --floorplan $(CHECKS_BUILD)/bad_floorplan_area.odb)
	@$(call expect_fail,placed_utilization,scripts/check_utilization.py --placed $(CHECKS_BUILD)/bad_placed_area.odb)
