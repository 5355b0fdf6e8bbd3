# trace run of both revisions at the core period of both speed grades, and its bad input
TRACE_OUT := build/bench_grades
TRACE_PERIODS := 1.176 1.0
TRACE_LATE := $(TRACE_OUT)/late_sum
TRACE_MODELS := sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv

.PHONY: trace-cases trace-periods

# testbench $(2) on the RTL in $(1), built into $(3) with the command line of the trace generators
define trace_bench
	rm -rf $(3)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module cmb_tb -j 4 -O1 --Mdir $(3) -o bench \
	  $(addprefix $(1)/,cmb_pkg.sv cmb_clock_gate.sv cmb_sync.sv cmb_sram_128x64.sv) \
	  $$(ls $(1)/part/*.sv $(1)/top/*.sv) $(TRACE_MODELS) $(2)/cmb_tb_pkg.sv $(2)/cmb_tb.sv > $(3).build.log 2>&1
endef

# The verdict is the bench's last line, before the simulator's own report lines, which begin with "- ".
trace_verdict = $$(grep -v '^- ' $(1) | tail -1)

$(TRACE_OUT)/periods/base/bench: $(BASE_RTL_FILES) tests/bench/cmb_tb.sv tests/bench/cmb_tb_pkg.sv $(TRACE_MODELS)
	mkdir -p $(TRACE_OUT)/periods
	$(call trace_bench,rtl,tests/bench,$(@D))

$(TRACE_OUT)/periods/eco/bench: $(ECO_RTL_STAMP) $(ECO_TESTS_STAMP) $(TRACE_MODELS)
	mkdir -p $(TRACE_OUT)/periods
	$(call trace_bench,$(ECO_RTL_DIR),$(ECO_TESTS_DIR)/bench,$(@D))

# Every trace run must end with BENCH PASS.
trace-periods: $(TRACE_OUT)/periods/base/bench $(TRACE_OUT)/periods/eco/bench
	@failed=""; for revision in base eco; do for period in $(TRACE_PERIODS); do \
	  log=$(TRACE_OUT)/periods/$$revision.trace_$$period.log; \
	  $(TRACE_OUT)/periods/$$revision/bench +test=trace +period_ns=$$period > $$log 2>&1; \
	  verdict=$(call trace_verdict,$$log); \
	  echo "$$revision at $$period ns: $$verdict"; \
	  test "$$verdict" = "BENCH PASS" || failed="$$failed $$revision/$$period"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "trace runs that did not pass:$$failed"; exit 1; fi

# A sum beat one cycle late, in the top's token delay line and in every partition's data, must fail the trace run
# with a trace miss at each period. A run that fails for any other reason does not count.
trace-cases:
	rm -rf $(TRACE_LATE) && mkdir -p $(TRACE_LATE)
	cp -r rtl $(TRACE_LATE)/rtl
	sed -i -f tests/cases/trace_late_sum.sed $(TRACE_LATE)/rtl/top/cmb_pop.sv
	sed -i -f tests/cases/trace_late_sum_part.sed $(TRACE_LATE)/rtl/part/cmb_part.sv
	! cmp -s rtl/top/cmb_pop.sv $(TRACE_LATE)/rtl/top/cmb_pop.sv
	! cmp -s rtl/part/cmb_part.sv $(TRACE_LATE)/rtl/part/cmb_part.sv
	$(call trace_bench,$(TRACE_LATE)/rtl,tests/bench,$(TRACE_LATE)/obj)
	@failed=""; for period in $(TRACE_PERIODS); do \
	  log=$(TRACE_LATE)/trace_$$period.log; \
	  $(TRACE_LATE)/obj/bench +test=trace +period_ns=$$period > $$log 2>&1; \
	  verdict=$(call trace_verdict,$$log); \
	  echo "late sum beat at $$period ns: $$verdict, $$(grep -c '^MISS cycle [0-9]*: trace: ' $$log) trace misses shown"; \
	  grep -m1 '^MISS cycle [0-9]*: trace: ' $$log; \
	  test "$$verdict" = "BENCH FAIL" && grep -q '^MISS cycle [0-9]*: trace: ' $$log || failed="$$failed $$period"; \
	done; \
	if [ -n "$$failed" ]; then echo "the late sum beat was not caught as a trace miss at:$$failed ns"; exit 1; fi

# The masks run must catch a merge that keeps the pass's classes at the pass end of review case R25, one that
# does not rebuild there, and pass control that judges a write in the pass-end cycle against the ending pass.
# Each must show a miss, though the merge's own assertion may stop the run before its last line.
MASKS_CASES := $(TRACE_OUT)/masks_cases
MASKS_CASE_NAMES := classes_kept no_rebuild pass_end_write
masks_file_classes_kept := top/cmb_merge.sv
masks_file_no_rebuild := top/cmb_merge.sv
masks_file_pass_end_write := top/cmb_pass.sv

.PHONY: masks-cases
$(MASKS_CASES)/%/obj/bench: tests/cases/masks_%.sed tests/bench/cmb_tb.sv tests/bench/cmb_tb_pkg.sv
	rm -rf $(MASKS_CASES)/$* && mkdir -p $(MASKS_CASES)/$*
	cp -r rtl $(MASKS_CASES)/$*/rtl
	sed -i -f $< $(MASKS_CASES)/$*/rtl/$(masks_file_$*)
	! cmp -s rtl/$(masks_file_$*) $(MASKS_CASES)/$*/rtl/$(masks_file_$*)
	$(call trace_bench,$(MASKS_CASES)/$*/rtl,tests/bench,$(@D))

masks-cases: $(foreach case,$(MASKS_CASE_NAMES),$(MASKS_CASES)/$(case)/obj/bench)
	@failed=""; for case in $(MASKS_CASE_NAMES); do for period in $(TRACE_PERIODS); do \
	  log=$(MASKS_CASES)/$$case/masks_$$period.log; \
	  $(MASKS_CASES)/$$case/obj/bench +test=masks +period_ns=$$period > $$log 2>&1; \
	  verdict=$(call trace_verdict,$$log); echo "$$case at $$period ns: $$verdict"; grep -m1 '^MISS' $$log; \
	  test "$$verdict" != "BENCH PASS" && grep -q '^MISS' $$log || failed="$$failed $$case/$$period"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "bad inputs that the masks run did not catch:$$failed"; exit 1; fi
