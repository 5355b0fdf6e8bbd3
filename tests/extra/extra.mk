# extra testbenches of the AHEAD rule, of the register port across both resets and of segment sums at the bottom of
# the FP32 range, on the RTL and on copies with one hand-made mutation each
EXTRA_OUT := build/extra_bench
EXTRA_PERIODS := 1.176 1.0
EXTRA_RUNS := marker end_pop
EXTRA_RTL := $(shell find rtl -type f)
EXTRA_MODELS := sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv
EXTRA_BENCH := tests/bench/cmb_tb_pkg.sv tests/extra/cmb_ahead_tb.sv
EXTRA_RESET_RUNS := held first_write first_read after_fall in_flight port_fall
EXTRA_RESET_BENCH := tests/bench/cmb_tb_pkg.sv tests/extra/cmb_reg_reset_tb.sv
EXTRA_SEGMENT_RUNS := bottom
EXTRA_SEGMENT_BENCH := tests/bench/cmb_tb_pkg.sv tests/extra/cmb_segments_tb.sv
EXTRA_SEGMENT_DATA := tests/cases/fp_bottom.hex

# each case names the file that its sed script changes and the run that must catch it
EXTRA_CASES := finished end_pop
extra_file_finished := top/cmb_merge.sv
extra_run_finished := marker
extra_file_end_pop := top/cmb_input.sv
extra_run_end_pop := end_pop

# each case of the reset testbench names the runs that must catch it
EXTRA_RESET_CASES := immediate_ack send_in_reset pin_view port_pin
extra_file_immediate_ack := top/cmb_reg_port.sv
# The reg_rst_n pin holds the immediate answer low, so port_fall passes on that copy.
extra_runs_immediate_ack := held first_write first_read after_fall in_flight
extra_file_send_in_reset := top/cmb_reg_port.sv
extra_runs_send_in_reset := after_fall port_fall
extra_file_pin_view := top/cmb_reg_port.sv
extra_runs_pin_view := after_fall
extra_file_port_pin := top/cmb_reg_port.sv
extra_runs_port_pin := port_fall

# the segment testbench's cases all change the adder's rounding stage and must fail its one run
EXTRA_SEGMENT_CASES := exponent_1_flushed exponent_0_kept

.PHONY: extra-bench extra-bench-cases

# testbench $(3) with files $(4) on the RTL in $(1), built into $(2)
define extra_build
	rm -rf $(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module $(3) -j 2 -O1 --Mdir $(2) -o bench \
	  $(addprefix $(1)/,cmb_pkg.sv cmb_clock_gate.sv cmb_sync.sv cmb_sram_128x64.sv) \
	  $$(ls $(1)/part/*.sv $(1)/top/*.sv) $(EXTRA_MODELS) $(4) > $(2).build.log 2>&1
endef

# The verdict is the bench's last line, before the simulator's own report lines, which begin with "- ".
extra_verdict = $$(grep -v '^- ' $(1) | tail -n 1)

$(EXTRA_OUT)/rtl/bench: $(EXTRA_RTL) $(EXTRA_BENCH) $(EXTRA_MODELS)
	mkdir -p $(EXTRA_OUT)
	$(call extra_build,rtl,$(@D),cmb_ahead_tb,$(EXTRA_BENCH))

$(EXTRA_OUT)/reg_reset/bench: $(EXTRA_RTL) $(EXTRA_RESET_BENCH) $(EXTRA_MODELS)
	mkdir -p $(EXTRA_OUT)
	$(call extra_build,rtl,$(@D),cmb_reg_reset_tb,$(EXTRA_RESET_BENCH))

$(EXTRA_OUT)/segments/bench: $(EXTRA_RTL) $(EXTRA_SEGMENT_BENCH) $(EXTRA_MODELS)
	mkdir -p $(EXTRA_OUT)
	$(call extra_build,rtl,$(@D),cmb_segments_tb,$(EXTRA_SEGMENT_BENCH))

extra-bench: $(EXTRA_OUT)/rtl/bench $(EXTRA_OUT)/reg_reset/bench $(EXTRA_OUT)/segments/bench $(EXTRA_SEGMENT_DATA)
	@failed=""; for run in $(EXTRA_RUNS); do for period in $(EXTRA_PERIODS); do \
	  log=$(EXTRA_OUT)/rtl.$$run.$$period.log; \
	  $(EXTRA_OUT)/rtl/bench +test=$$run +period_ns=$$period > $$log 2>&1; \
	  verdict=$(call extra_verdict,$$log); \
	  echo "$$run at $$period ns: $$verdict"; \
	  test "$$verdict" = "BENCH PASS" || failed="$$failed $$run/$$period"; \
	done; done; \
	for run in $(EXTRA_RESET_RUNS); do for period in $(EXTRA_PERIODS); do \
	  log=$(EXTRA_OUT)/reg_reset.$$run.$$period.log; \
	  $(EXTRA_OUT)/reg_reset/bench +test=$$run +period_ns=$$period > $$log 2>&1; \
	  verdict=$(call extra_verdict,$$log); \
	  echo "reg_reset $$run at $$period ns: $$verdict"; \
	  test "$$verdict" = "BENCH PASS" || failed="$$failed reg_reset/$$run/$$period"; \
	done; done; \
	for run in $(EXTRA_SEGMENT_RUNS); do for period in $(EXTRA_PERIODS); do \
	  log=$(EXTRA_OUT)/segments.$$run.$$period.log; \
	  $(EXTRA_OUT)/segments/bench +test=$$run +period_ns=$$period > $$log 2>&1; \
	  verdict=$(call extra_verdict,$$log); \
	  echo "segments $$run at $$period ns: $$verdict"; \
	  test "$$verdict" = "BENCH PASS" || failed="$$failed segments/$$run/$$period"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "runs that did not pass:$$failed"; exit 1; fi

$(EXTRA_OUT)/cases/%/obj/bench: tests/cases/extra_ahead_%.sed $(EXTRA_RTL) $(EXTRA_BENCH) $(EXTRA_MODELS)
	rm -rf $(EXTRA_OUT)/cases/$* && mkdir -p $(EXTRA_OUT)/cases/$*
	cp -r rtl $(EXTRA_OUT)/cases/$*/rtl
	sed -i -f $< $(EXTRA_OUT)/cases/$*/rtl/$(extra_file_$*)
	! cmp -s rtl/$(extra_file_$*) $(EXTRA_OUT)/cases/$*/rtl/$(extra_file_$*)
	$(call extra_build,$(EXTRA_OUT)/cases/$*/rtl,$(@D),cmb_ahead_tb,$(EXTRA_BENCH))

$(EXTRA_OUT)/reset_cases/%/obj/bench: tests/cases/extra_reg_reset_%.sed $(EXTRA_RTL) $(EXTRA_RESET_BENCH) $(EXTRA_MODELS)
	rm -rf $(EXTRA_OUT)/reset_cases/$* && mkdir -p $(EXTRA_OUT)/reset_cases/$*
	cp -r rtl $(EXTRA_OUT)/reset_cases/$*/rtl
	sed -i -f $< $(EXTRA_OUT)/reset_cases/$*/rtl/$(extra_file_$*)
	! cmp -s rtl/$(extra_file_$*) $(EXTRA_OUT)/reset_cases/$*/rtl/$(extra_file_$*)
	$(call extra_build,$(EXTRA_OUT)/reset_cases/$*/rtl,$(@D),cmb_reg_reset_tb,$(EXTRA_RESET_BENCH))

$(EXTRA_OUT)/segment_cases/%/obj/bench: tests/cases/extra_segments_%.sed $(EXTRA_RTL) $(EXTRA_SEGMENT_BENCH) $(EXTRA_MODELS)
	rm -rf $(EXTRA_OUT)/segment_cases/$* && mkdir -p $(EXTRA_OUT)/segment_cases/$*
	cp -r rtl $(EXTRA_OUT)/segment_cases/$*/rtl
	sed -i -f $< $(EXTRA_OUT)/segment_cases/$*/rtl/part/cmb_part_add_round.sv
	! cmp -s rtl/part/cmb_part_add_round.sv $(EXTRA_OUT)/segment_cases/$*/rtl/part/cmb_part_add_round.sv
	$(call extra_build,$(EXTRA_OUT)/segment_cases/$*/rtl,$(@D),cmb_segments_tb,$(EXTRA_SEGMENT_BENCH))

# Each copy must fail its runs at both periods with the testbench's own verdict. A run that crashes or stops
# before its verdict does not count.
extra-bench-cases: $(foreach case,$(EXTRA_CASES),$(EXTRA_OUT)/cases/$(case)/obj/bench) \
  $(foreach case,$(EXTRA_RESET_CASES),$(EXTRA_OUT)/reset_cases/$(case)/obj/bench) \
  $(foreach case,$(EXTRA_SEGMENT_CASES),$(EXTRA_OUT)/segment_cases/$(case)/obj/bench) $(EXTRA_SEGMENT_DATA)
	@failed=""; $(foreach case,$(EXTRA_CASES),for period in $(EXTRA_PERIODS); do \
	  log=$(EXTRA_OUT)/cases/$(case)/$(extra_run_$(case)).$$period.log; \
	  $(EXTRA_OUT)/cases/$(case)/obj/bench +test=$(extra_run_$(case)) +period_ns=$$period > $$log 2>&1; \
	  verdict=$(call extra_verdict,$$log); \
	  echo "$(case), run $(extra_run_$(case)) at $$period ns: $$verdict"; \
	  grep -m1 '^MISS' $$log; \
	  test "$$verdict" = "BENCH FAIL" || failed="$$failed $(case)/$$period"; \
	done; ) \
	$(foreach case,$(EXTRA_RESET_CASES),for run in $(extra_runs_$(case)); do for period in $(EXTRA_PERIODS); do \
	  log=$(EXTRA_OUT)/reset_cases/$(case)/$$run.$$period.log; \
	  $(EXTRA_OUT)/reset_cases/$(case)/obj/bench +test=$$run +period_ns=$$period > $$log 2>&1; \
	  verdict=$(call extra_verdict,$$log); \
	  echo "$(case), run $$run at $$period ns: $$verdict"; \
	  grep -m1 '^MISS' $$log; \
	  test "$$verdict" = "BENCH FAIL" || failed="$$failed $(case)/$$run/$$period"; \
	done; done; ) \
	$(foreach case,$(EXTRA_SEGMENT_CASES),for run in $(EXTRA_SEGMENT_RUNS); do for period in $(EXTRA_PERIODS); do \
	  log=$(EXTRA_OUT)/segment_cases/$(case)/$$run.$$period.log; \
	  $(EXTRA_OUT)/segment_cases/$(case)/obj/bench +test=$$run +period_ns=$$period > $$log 2>&1; \
	  verdict=$(call extra_verdict,$$log); \
	  echo "$(case), run $$run at $$period ns: $$verdict"; \
	  grep -m1 '^MISS' $$log; \
	  test "$$verdict" = "BENCH FAIL" || failed="$$failed $(case)/$$run/$$period"; \
	done; done; ) \
	if [ -n "$$failed" ]; then echo "copies that were not caught:$$failed"; exit 1; fi
