BENCH_TB = $(CURDIR)/build/bench_tb/sorong_bst_full_tb.sv

.PHONY: bench-tb

# The project's bench: the locked bench with the STOPPED checks and the cases of tests/bench,
# made from the locked file and the patch, which keeps the locked file as it is.
bench-tb: $(BENCH_TB)
$(BENCH_TB): tb/sorong_bst_tb.sv tests/bench/sorong_bst_full_tb.patch
	mkdir -p $(dir $@)
	cp tb/sorong_bst_tb.sv $@.new
	patch -s --no-backup-if-mismatch $@.new < tests/bench/sorong_bst_full_tb.patch
	mv $@.new $@
