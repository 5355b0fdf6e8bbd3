# faults in the ECO RTL, each on its own copy, run by the ECO configuration of one grade
ECO_FAULT_CONFIG ?= cmb_top_eco
ECO_FAULTS_DIR := build/eco_faults/$(ECO_FAULT_CONFIG)
ECO_FAULTS := $(patsubst tests/cases/eco_fault_%.sed,%,$(sort $(wildcard tests/cases/eco_fault_*.sed)))
ECO_FAULT_RESULTS := $(foreach fault,unfaulted $(ECO_FAULTS),$(ECO_FAULTS_DIR)/$(fault)/runs.tsv)
ECO_FAULT_INPUTS := $(ECO_RTL_STAMP) $(ECO_TESTS_STAMP) designs/$(ECO_FAULT_CONFIG).json signoff/$(ECO_FAULT_CONFIG).toml eco/faults.mk

# file that each fault changes, the merge unless named here
ECO_FAULT_FILE_pending_mask_loads_with_pop := top/cmb_pass.sv
ECO_FAULT_FILE_pass_rows_without_last_pop := top/cmb_pass.sv
ECO_FAULT_FILE_base_id := top/cmb_reg_port.sv
eco_fault_file = $(or $(ECO_FAULT_FILE_$(1)),top/cmb_merge.sv)

.PHONY: eco-faults

# The assertions are taken out of the copy, as the mutants are simulated, so that the testbench and not the RTL's
# own checks must find the fault. The copy is run by sign-off with the ECO configuration, its design pointed at it.
# A run counts as failed only when the testbench printed its BENCH FAIL verdict, and anything else that is not a
# pass (a build error, a crash, a time-out) is written as an error.
define eco_fault_bench
	sed -i '/^ *assert property/d' $$(find $(1)/rtl -name '*.sv')
	! grep -rq 'assert property' $(1)/rtl
	sed 's|build/eco/src/rtl/|$(1)/rtl/|' designs/$(ECO_FAULT_CONFIG).json > $(1)/design.json
	! grep -q 'build/eco/src/rtl/' $(1)/design.json
	sed 's|^design = .*|design = "$(1)/design.json"|' signoff/$(ECO_FAULT_CONFIG).toml > $(1)/$(ECO_FAULT_CONFIG).toml
	signoff run $(1)/$(ECO_FAULT_CONFIG).toml --only bench --out $(1)/signoff -j 2 > $(1)/signoff.log 2>&1; \
	  test $$? -le 1 || { tail -5 $(1)/signoff.log; exit 1; }
	python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	  print("\n".join(item["name"][4:] + "\t" + item["status"] for item in items if item["name"].startswith("run/")))' \
	  $(1)/signoff/report.json | while IFS=$$'\t' read -r run status; do \
	  if [ "$$status" = pass ]; then verdict=pass; \
	  elif grep -qx 'BENCH FAIL' "$(1)/signoff/bench/run.$$run.log"; then verdict=fail; \
	  else verdict=error; fi; \
	  printf '%s\t%s\n' "$$run" "$$verdict"; done > $(1)/runs.part
	mv $(1)/runs.part $(1)/runs.tsv
endef

$(ECO_FAULTS_DIR)/unfaulted/runs.tsv: $(ECO_FAULT_INPUTS)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO_RTL_DIR) $(@D)/rtl
	$(call eco_fault_bench,$(@D))

$(ECO_FAULTS_DIR)/%/runs.tsv: tests/cases/eco_fault_%.sed $(ECO_FAULT_INPUTS)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO_RTL_DIR) $(@D)/rtl
	sed -i -f $< $(@D)/rtl/$(call eco_fault_file,$*)
	! cmp -s $(ECO_RTL_DIR)/$(call eco_fault_file,$*) $(@D)/rtl/$(call eco_fault_file,$*)
	diff $(ECO_RTL_DIR)/$(call eco_fault_file,$*) $(@D)/rtl/$(call eco_fault_file,$*) > $(@D)/fault.diff || test $$? -eq 1
	$(call eco_fault_bench,$(@D))

# Every run must pass without a fault and must run to its verdict with each. A fault that no run fails is a miss.
# Each copy takes about two minutes on two cores, so two at a time (make -j2 eco-faults) is enough. The 1 GHz
# grade is run with ECO_FAULT_CONFIG=cmb_top_eco_1000.
eco-faults: $(ECO_FAULT_RESULTS)
	@printf 'fault\truns\tfailed\tfailing runs\terrors\n' > $(ECO_FAULTS_DIR)/summary.tsv; bad=0; \
	for fault in unfaulted $(ECO_FAULTS); do \
	  results=$(ECO_FAULTS_DIR)/$$fault/runs.tsv; \
	  runs=$$(wc -l < $$results); \
	  failing=$$(awk -F'\t' '$$2 == "fail" { printf "%s%s", sep, $$1; sep = " " }' $$results); \
	  failed=$$(awk -F'\t' '$$2 == "fail"' $$results | wc -l); \
	  errors=$$(awk -F'\t' '$$2 == "error" { printf "%s%s", sep, $$1; sep = " " }' $$results); \
	  printf '%s\t%s\t%s\t%s\t%s\n' $$fault $$runs $$failed "$$failing" "$$errors" >> $(ECO_FAULTS_DIR)/summary.tsv; \
	  echo "$$fault: $$failed of $$runs runs fail$${failing:+: $$failing}$${errors:+; could not run: $$errors}"; \
	  if [ $$runs -ne 12 ] || [ -n "$$errors" ]; then echo "$$fault: not every run was built and run"; bad=1; fi; \
	  if [ $$fault = unfaulted ] && [ $$failed -ne 0 ]; then echo "unfaulted: a run fails without a fault"; bad=1; fi; \
	  if [ $$fault != unfaulted ] && [ $$failed -eq 0 ]; then echo "$$fault: no run fails"; bad=1; fi; \
	done; \
	echo "$(ECO_FAULT_CONFIG): summary in $(ECO_FAULTS_DIR)/summary.tsv"; exit $$bad
