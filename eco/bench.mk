ECO_SIGNOFF_CONFIG ?= signoff/sorong_bst_eco.toml
ECO_TB = $(ECO_BUILD)/tb/sorong_bst_eco_tb.sv
ECO_BENCH_BUILD = $(ECO_BUILD)/bench
ECO_EXTRA_CASES = C-14=lead_no_stop,C-15=lead_offset,C-16=lead_apb_reset
ECO_INTERFACE_CASES ?= all

.PHONY: eco-tb eco-cases-check eco-bench eco-bench-locked eco-bench-interface eco-bench-random-start eco-bench-ci

# the ECO bench: a copy of the locked bench that also judges STATUS.STOPPED
eco-tb: $(ECO_TB)
$(ECO_TB): tb/sorong_bst_tb.sv eco/tb.patch
	mkdir -p $(dir $@)
	cp tb/sorong_bst_tb.sv $@.new
	patch -s --no-backup-if-mismatch $@.new < eco/tb.patch
	mv $@.new $@

eco-cases-check:
	$(PYTHON) eco/generate_cases.py --check

# the twelve runs of design.json, with the locked bench as it is
eco-bench-locked: eco-rtl
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench -j 4 --out $(ECO_BUILD)/signoff_locked

eco-bench-interface: eco-rtl eco-tb
	$(PYTHON) tests/sim/interface_cases.py --rtl $(ECO_RTL) --macros $(ECO_RTL)/macros --bench $(ECO_TB) \
		--build $(ECO_BENCH_BUILD)/interface --cases $(ECO_INTERFACE_CASES) --extra-cases $(ECO_EXTRA_CASES)

eco-bench-random-start: eco-rtl eco-tb
	$(PYTHON) tests/sim/random_start.py --rtl $(ECO_RTL) --macros $(ECO_RTL)/macros --bench $(ECO_TB) \
		--build $(ECO_BENCH_BUILD)/random_start --tests $(RANDOM_START_TESTS) --seeds $(RANDOM_START_SEEDS)

eco-bench: eco-cases-check eco-bench-locked eco-bench-interface eco-bench-random-start

eco-bench-ci: eco-cases-check eco-bench-interface
