FORMAL_BUILD ?= $(CURDIR)/build/formal
FORMAL_TIMEOUT ?= 900
FORMAL_PROVE = $(PYTHON) tests/formal/prove.py --timeout $(FORMAL_TIMEOUT)
FORMAL_VARIANTS = tests/formal/variants

.PHONY: formal-mutants formal-selftest

# surviving mutant 17, proved to change no output of the block
formal-mutants:
	mkdir -p $(FORMAL_BUILD)
	$(FORMAL_PROVE) first_flag --work $(FORMAL_BUILD)/first_flag
	$(FORMAL_PROVE) assembly_reset --variant $(FORMAL_VARIANTS)/assembly_aligned_no_reset.patch \
		--work $(FORMAL_BUILD)/assembly_aligned_no_reset

# each proof on an input that must fail: a caught mutant, a late first flag, a wider cone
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
