PYTHON ?= python3
SIGNOFF_CONFIG := signoff/sorong_bst.toml
SIGNOFF_JOBS ?= 6

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include tests/sim/sim.mk
include tests/units/units.mk
include tests/formal/formal.mk
include tests/bench/bench.mk

.PHONY: all ci function model-check cases-check tables-check bench early own-checks picture ir-picture signoff

# the routed block and its hand-off views
all: views

# model and cases
model-check:
	$(PYTHON) model/check_model.py

cases-check:
	$(PYTHON) model/generate_cases.py --check
	$(PYTHON) tests/bench/generate_cases.py --check

tables-check:
	$(PYTHON) rtl/gen/gen_twiddles.py --check

# bench, coverage and mutants on the RTL
bench: bench-tb
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

function: model-check cases-check tables-check unit-handshake formal-mutants formal-selftest bench bench-random-start bench-interface

# constraints and taps on the globally placed database
early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_CI_DATABASE)

# the project's own checks of targets that signoff does not measure
own-checks: check-own-all check-own-selftest sim-four-state sim-scan-shift check-folded check-folded-selftest

# Sign-off: the flow from the RTL to GDS and the views, the command with every check in both
# modes, then the project's own checks on the final database and netlist, timed on the
# extracted parasitics. Every step runs whatever the one before gave; the target fails
# if any of them failed. SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv.
signoff: views bench-tb
	status=0; \
	$(MAKE) --no-print-directory views-check || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory -k own-checks CHECK_SPEF=$(VIEWS_DIR)/sorong_bst_slow.spef || status=1; \
	exit $$status

ci: function early

# the README's picture of the routed design
picture:
	mkdir -p doc/images
	PICTURE_DATABASE=$(FLOW_RESULTS)/6_final.odb PICTURE_FILE=$(CURDIR)/doc/images/layout.png \
		PROJECT_DIR=$(CURDIR) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl

# the static drop of both rails over the die, from the voltage files of the last sign-off run
IR_DIR ?= build/signoff/sorong_bst/ir
ir-picture:
	mkdir -p doc/images $(VIEWS_CHECK_DIR)
	MACRO_DATABASE=$(FLOW_RESULTS)/6_final.odb MACRO_BOXES=$(VIEWS_CHECK_DIR)/macro_boxes.txt \
		openroad -no_init -no_splash -exit flow/macro_boxes.tcl
	$(PYTHON) scripts/ir_map.py --ir $(IR_DIR) --macros $(VIEWS_CHECK_DIR)/macro_boxes.txt \
		--die 200.448 126.630 --out doc/images/ir_drop.png
