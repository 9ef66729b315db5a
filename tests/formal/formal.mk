FORMAL_BUILD ?= $(CURDIR)/build/formal
FORMAL_TIMEOUT ?= 900
FORMAL_PROVE = $(PYTHON) tests/formal/prove.py --timeout $(FORMAL_TIMEOUT)
FORMAL_VARIANTS = tests/formal/variants

.PHONY: formal-mutants formal-selftest

# surviving mutants 17, 24 and 99, each proved to change no output of the block
formal-mutants:
	mkdir -p $(FORMAL_BUILD)
	$(FORMAL_PROVE) first_flag --work $(FORMAL_BUILD)/first_flag
	$(FORMAL_PROVE) assembly_reset --variant $(FORMAL_VARIANTS)/assembly_aligned_no_reset.patch \
		--work $(FORMAL_BUILD)/assembly_aligned_no_reset
	$(FORMAL_PROVE) divider_read --work $(FORMAL_BUILD)/divider_read
	$(FORMAL_PROVE) divider_pair --variant $(FORMAL_VARIANTS)/divider_count_bit4.patch \
		--work $(FORMAL_BUILD)/divider_count_bit4
	$(FORMAL_PROVE) divider_pair --variant $(FORMAL_VARIANTS)/divider_count_bit3.patch \
		--work $(FORMAL_BUILD)/divider_count_bit3

# each proof on an input that must fail: caught mutants, a late first flag, an early read
formal-selftest:
	mkdir -p $(FORMAL_BUILD)/selftest
	$(FORMAL_PROVE) first_flag --parameter FIRST_LIMIT=79 --expect fail \
		--work $(FORMAL_BUILD)/selftest/first_flag_79
	$(FORMAL_PROVE) assembly_reset --variant $(FORMAL_VARIANTS)/assembly_next_valid_held.patch --expect fail \
		--work $(FORMAL_BUILD)/selftest/assembly_next_valid_held
	$(FORMAL_PROVE) assembly_reset --variant $(FORMAL_VARIANTS)/assembly_aligned_no_reset.patch \
		--parameter FIRST_LIMIT=130 --expect fail --work $(FORMAL_BUILD)/selftest/assembly_first_130
	$(FORMAL_PROVE) assembly_reset --variant $(FORMAL_VARIANTS)/assembly_aligned_no_reset.patch \
		--cone aligned,select_bank --expect fail --work $(FORMAL_BUILD)/selftest/assembly_cone
	$(FORMAL_PROVE) divider_read --variant $(FORMAL_VARIANTS)/fit_read_early.patch --expect fail \
		--work $(FORMAL_BUILD)/selftest/fit_read_early
	$(FORMAL_PROVE) divider_pair --variant $(FORMAL_VARIANTS)/divider_remainder_held.patch --expect fail \
		--work $(FORMAL_BUILD)/selftest/divider_remainder_held
