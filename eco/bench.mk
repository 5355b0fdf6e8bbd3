# ECO revision's testbench: the patch on a copy of tests/
ECO_BENCH_SRC := build/eco/src
ECO_TESTS_DIR := $(ECO_BENCH_SRC)/tests
ECO_TESTS_STAMP := $(ECO_BENCH_SRC)/tests.patched
BASE_TEST_FILES := $(shell find tests -type f -not -path '*/__pycache__/*')

.PHONY: eco-bench-src

# The copy is made anew whenever the patch or any file of tests/ changes, and a patch that does not apply stops here.
eco-bench-src: $(ECO_TESTS_STAMP)
$(ECO_TESTS_STAMP): eco/bench.patch $(BASE_TEST_FILES)
	rm -rf $(ECO_TESTS_DIR) $@
	mkdir -p $(ECO_BENCH_SRC)
	cp -r tests $(ECO_TESTS_DIR)
	patch -p1 -d $(ECO_BENCH_SRC) --forward --no-backup-if-mismatch -r - < eco/bench.patch
	touch $@

$(ECO_TESTS_DIR)/bench/cmb_tb.sv $(ECO_TESTS_DIR)/bench/cmb_tb_pkg.sv: $(ECO_TESTS_STAMP) ;
