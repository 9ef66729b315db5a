UNITS_BUILD ?= $(CURDIR)/build/units
HANDSHAKE_SEEDS ?= 1 2 3 4

.PHONY: unit-handshake

# both four-phase handshakes under resets of either side in mid-transfer (R2-6, DR-7)
unit-handshake:
	mkdir -p $(UNITS_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Irtl --top-module handshake_tb \
		tests/units/handshake_tb.sv rtl/sbst_reset_sync.sv rtl/sbst_synchronizer.sv \
		rtl/sbst_config_sync.sv rtl/sbst_status_sync.sv \
		-Mdir $(UNITS_BUILD)/handshake > $(UNITS_BUILD)/handshake_build.log 2>&1 \
		|| { tail -20 $(UNITS_BUILD)/handshake_build.log; exit 1; }
	for seed in $(HANDSHAKE_SEEDS); do \
		$(UNITS_BUILD)/handshake/Vhandshake_tb +seed=$$seed > $(UNITS_BUILD)/handshake_$$seed.log 2>&1; \
		grep -E "^(PASS|FAIL) handshake" $(UNITS_BUILD)/handshake_$$seed.log || tail -5 $(UNITS_BUILD)/handshake_$$seed.log; \
		grep -q "^PASS handshake" $(UNITS_BUILD)/handshake_$$seed.log || exit 1; \
	done
