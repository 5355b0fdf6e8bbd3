# power: the workload's traffic window from the RTL, and the breakdown of sign-off's power runs
POWER_OUT := build/power
POWER_WINDOW := $(POWER_OUT)/window
POWER_PERIODS := 1.176 1.0
POWER_MODELS := sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv
POWER_CONFIGURATIONS := cmb_part cmb_part_1000 cmb_top cmb_top_1000 cmb_top_eco cmb_top_eco_1000

.PHONY: power-window power-window-configs power-window-cases power-cases power-record power-gate-edges power-gate-edges-cases

# testbench $(2) with the probe on the RTL in $(1), built into $(3)
define power_bench
	rm -rf $(3)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module cmb_tb -j 4 -O1 --Mdir $(3) -o bench \
	  $(addprefix $(1)/,cmb_pkg.sv cmb_clock_gate.sv cmb_sync.sv cmb_sram_128x64.sv) \
	  $$(ls $(1)/part/*.sv $(1)/top/*.sv) $(POWER_MODELS) $(2)/cmb_tb_pkg.sv $(2)/cmb_tb.sv \
	  tests/power/cmb_power_probe.sv > $(3).build.log 2>&1
endef

$(POWER_WINDOW)/base/bench: $(BASE_RTL_FILES) tests/bench/cmb_tb.sv tests/bench/cmb_tb_pkg.sv tests/power/cmb_power_probe.sv \
  $(POWER_MODELS)
	mkdir -p $(POWER_WINDOW)
	$(call power_bench,rtl,tests/bench,$(@D))

$(POWER_WINDOW)/eco/bench: $(ECO_RTL_STAMP) $(ECO_TESTS_STAMP) tests/power/cmb_power_probe.sv $(POWER_MODELS)
	mkdir -p $(POWER_WINDOW)
	$(call power_bench,$(ECO_RTL_DIR),$(ECO_TESTS_DIR)/bench,$(@D))

# $(call power_compare,FOLDER) holds the traffic configurations in FOLDER to the ones just measured
define power_compare
	@failed=""; for config in $(POWER_CONFIGURATIONS); do \
	  diff -u $(1)/$${config}_traffic.toml $(POWER_WINDOW)/configs/$${config}_traffic.toml || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "traffic windows in $(1) that the RTL does not give:$$failed"; exit 1; fi
endef

# workload runs at both periods in both revisions
.PHONY: power-window-measured power-window-compare
power-window-measured: $(POWER_WINDOW)/base/bench $(POWER_WINDOW)/eco/bench
	rm -rf $(POWER_WINDOW)/logs $(POWER_WINDOW)/configs
	mkdir -p $(POWER_WINDOW)/logs
	for revision in base eco; do for period in $(POWER_PERIODS); do \
	  $(POWER_WINDOW)/$$revision/bench +test=workload +period_ns=$$period \
	    > $(POWER_WINDOW)/logs/$$revision.workload_$$period.log 2>&1 || exit 1; \
	done; done
	python3 tests/power/traffic_configs $(POWER_WINDOW)/logs $(POWER_WINDOW)/configs

power-window: power-window-measured
	$(call power_compare,signoff/power)
	@echo "traffic windows of all $(words $(POWER_CONFIGURATIONS)) configurations agree with the RTL"

# writes the measured windows over the committed ones
power-window-configs: power-window-measured
	mkdir -p signoff/power
	cp $(POWER_WINDOW)/configs/*_traffic.toml signoff/power/

power-window-compare:
	$(call power_compare,$(POWER_COMPARED))

# A committed window one cycle early must fail the comparison.
POWER_WINDOW_CASE := $(POWER_WINDOW)/early_window
power-window-cases: power-window-measured
	rm -rf $(POWER_WINDOW_CASE) && mkdir -p $(POWER_WINDOW_CASE)
	cp signoff/power/*_traffic.toml $(POWER_WINDOW_CASE)/
	sed -i -f tests/cases/power_early_window.sed $(POWER_WINDOW_CASE)/cmb_part_traffic.toml
	! cmp -s signoff/power/cmb_part_traffic.toml $(POWER_WINDOW_CASE)/cmb_part_traffic.toml
	! $(MAKE) --no-print-directory power-window-compare POWER_COMPARED=$(POWER_WINDOW_CASE)
	@echo "the early window was refused"

# Breakdown of a partition's run, each case with one file edited as its sed script says; every one must stop the
# script with the message that names its fault.
POWER_RUNS ?= build/signoff
POWER_CASES := $(POWER_OUT)/cases
POWER_CASE_NAMES := truncated_table lost_rows renamed_instance netlist_lost_cell
power_case_says_truncated_table := cannot be parsed
power_case_says_lost_rows := the breakdown sums to
power_case_says_renamed_instance := fall in no unit
power_case_says_netlist_lost_cell := are not in
power_case_file = $(if $(filter netlist_%,$(1)),layout/final.v,power/instances.tsv)

# $(call power_case,NAME) runs the breakdown on the partition's run with the file edited by tests/cases/power_NAME.sed
define power_case
	rm -rf $(POWER_CASES)/$(1) && mkdir -p $(POWER_CASES)/$(1)/power $(POWER_CASES)/$(1)/layout
	cp $(POWER_RUNS)/cmb_part/report.json $(POWER_CASES)/$(1)/
	cp $(POWER_RUNS)/cmb_part/power/instances.tsv $(POWER_CASES)/$(1)/power/
	cp $(POWER_RUNS)/cmb_part/layout/final.v $(POWER_CASES)/$(1)/layout/
	sed -i -f tests/cases/power_$(1).sed $(POWER_CASES)/$(1)/$(call power_case_file,$(1))
	! cmp -s $(POWER_RUNS)/cmb_part/$(call power_case_file,$(1)) $(POWER_CASES)/$(1)/$(call power_case_file,$(1))
	! python3 scripts/power_breakdown $(POWER_CASES)/$(1) --feeds > $(POWER_CASES)/$(1).log 2>&1
	grep -m1 '^power_breakdown: .*$(power_case_says_$(1))' $(POWER_CASES)/$(1).log

endef

power-cases:
	@test -f $(POWER_RUNS)/cmb_part/power/instances.tsv || { echo "no partition run in $(POWER_RUNS)/cmb_part"; exit 1; }
	$(foreach case,$(POWER_CASE_NAMES),$(call power_case,$(case)))
	@echo "all $(words $(POWER_CASE_NAMES)) bad runs were refused"

# Whole-workload runs come from POWER_RUNS, traffic runs are made here one at a time. A top's traffic figure counts
# its own cells over the window and each partition at its partition's traffic run, because the top's run counts
# every partition at the whole-workload run that its configuration names.
POWER_TRAFFIC ?= $(POWER_OUT)/traffic
POWER_RECORD := $(POWER_OUT)/record.txt
power_partition_cmb_top := cmb_part
power_partition_cmb_top_1000 := cmb_part_1000
power_partition_cmb_top_eco := cmb_part
power_partition_cmb_top_eco_1000 := cmb_part_1000

$(POWER_TRAFFIC)/%_traffic/report.json: signoff/power/%_traffic.toml
	mkdir -p $(POWER_TRAFFIC)
	signoff run $< --only power -j 4 --out $(@D) > $(@D).log 2>&1; tail -1 $(@D).log
	@test -f $@ || { echo "$*_traffic wrote no report"; exit 1; }

# breakdown of one configuration, whole workload and traffic
define power_record_lines
	echo "== $(1), whole workload"; \
	python3 scripts/power_breakdown $(POWER_RUNS)/$(1) --feeds; echo; \
	echo "== $(1), traffic"; \
	python3 scripts/power_breakdown $(POWER_TRAFFIC)/$(1)_traffic --feeds \
	  $(if $(power_partition_$(1)),--partitions $(POWER_TRAFFIC)/$(power_partition_$(1))_traffic); echo;
endef

# the whole-workload runs are looked for before any traffic run starts
.PHONY: power-whole-runs
power-whole-runs:
	@$(foreach config,$(POWER_CONFIGURATIONS),test -f $(POWER_RUNS)/$(config)/report.json || \
	  { echo "no whole-workload run in $(POWER_RUNS)/$(config)"; exit 1; };)

.NOTPARALLEL: power-record
power-record: power-whole-runs power-window \
  $(foreach config,$(POWER_CONFIGURATIONS),$(POWER_TRAFFIC)/$(config)_traffic/report.json)
	@set -e; { echo "enables of partition 0's register files, in cycles"; cat $(POWER_WINDOW)/configs/duty.tsv; echo; \
	  $(foreach config,$(POWER_CONFIGURATIONS),$(call power_record_lines,$(config))) } > $(POWER_RECORD).part
	mv $(POWER_RECORD).part $(POWER_RECORD)
	@echo "power record in $(POWER_RECORD)"

# Each port of the register file is clocked exactly in the cycles in which its enable is set.
# $(call power_edges,LOGS) fails on a run without its counts or with more edges than enabled cycles
power_edges = awk '/^POWER WORKLOAD/ { runs++; if ($$6 != $$10 || $$8 != $$12) { bad++; print FILENAME ": " $$0 } } \
  END { if (runs != $(words $(1)) || bad) { print "register file clock edges do not follow their enables"; exit 1 } \
  print runs " runs: every register file clock edge comes with its enable" }' $(1)

power-gate-edges: power-window-measured
	@$(call power_edges,$(wildcard $(POWER_WINDOW)/logs/*.workload_*.log))

# A wrapper whose write gate is held open by its test enable must fail.
POWER_OPEN_GATE := $(POWER_WINDOW)/open_gate
power-gate-edges-cases:
	rm -rf $(POWER_OPEN_GATE) && mkdir -p $(POWER_OPEN_GATE)
	cp -r rtl $(POWER_OPEN_GATE)/rtl
	sed -i -f tests/cases/power_write_gate_open.sed $(POWER_OPEN_GATE)/rtl/cmb_sram_128x64.sv
	test $$(diff rtl/cmb_sram_128x64.sv $(POWER_OPEN_GATE)/rtl/cmb_sram_128x64.sv | grep -c '^>') -eq 1
	$(call power_bench,$(POWER_OPEN_GATE)/rtl,tests/bench,$(POWER_OPEN_GATE)/bench)
	$(POWER_OPEN_GATE)/bench/bench +test=workload +period_ns=1.176 > $(POWER_OPEN_GATE)/workload.log 2>&1
	! $(call power_edges,$(POWER_OPEN_GATE)/workload.log)
