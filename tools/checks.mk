CHECK_OUT := build/checks
CHECK_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)

# the last database or DEF of a level: $(call latest_stage,FOLDER,DESIGN,EXTENSION)
latest_stage = $(firstword $(wildcard $(addprefix $(1)/,final/$(2).$(3) route.$(3) cts.$(3) detail_place.$(3))))

# $(call needs,FILE,WHAT) stops a recipe with a reason when an input is missing
needs = test -n "$(1)" -a -f "$(1)" || { echo "no $(2)"; exit 1; }

# $(call simulate,FILES,TOP,OPTIONS,LOG,LINE) passes only on exit 0 and the testbench's closing line
simulate = timeout 900 $(SIMULATOR) sim --threads 4 -nospecify -f $(1) --top $(2) $(3) > $(4) 2>&1; status=$$?; \
  grep -E '^(ok|FAIL|seen)' $(4) | tail -40; tail -1 $(4); test $$status -eq 0 && grep -q '$(5)' $(4)

# $(call simulation_files,LIST,NETLISTS,BENCH)
simulation_files = printf '%s\n' $(CHECK_CELL_MODELS) tests/scan/cells.sv sim/fakeregfile_128x64.sv $(2) $(3) > $(1)

# the layout tool's sessions here stay within four threads
check-netlists flat-timing flat-timing-cases: THREADS = 4
merge-paths merge-paths-cases register-file-timing register-file-timing-cases: THREADS = 2

.PHONY: signoff-scripts signoff-script-cases check-netlists scan-shift reset-xcheck check-targets flat-timing \
  scan-shift-cases reset-xcheck-cases check-targets-cases flat-timing-cases merge-paths merge-paths-cases \
  register-file-timing register-file-timing-cases

# Each script runs even when one before it fails, so that one call gives every figure.
signoff-scripts:
	@failed=""; for target in scan-shift reset-xcheck check-targets flat-timing merge-paths register-file-timing; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "signoff scripts failed:$$failed"; exit 1; fi; echo "signoff scripts passed"

signoff-script-cases:
	@failed=""; for target in scan-shift-cases reset-xcheck-cases check-targets-cases flat-timing-cases \
	  merge-paths-cases register-file-timing-cases; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "cases that did not fail as written:$$failed"; exit 1; fi; echo "every case failed as written"

# netlists of the last stage of each level, fill left out and every threshold flavour on the RVT model
check-netlists:
	@$(call needs,$(call latest_stage,$(PART_OUT),cmb_part,odb),placed partition database)
	@$(call needs,$(call latest_stage,$(TOP_OUT),cmb_top,odb),placed top database)
	mkdir -p $(CHECK_OUT)/netlists
	NETLIST_DB=$(call latest_stage,$(PART_OUT),cmb_part,odb) NETLIST_OUT=$(CHECK_OUT)/netlists/cmb_part.v \
	  $(LAYOUT) -log $(CHECK_OUT)/netlists/cmb_part.log scripts/scan_shift_netlist.tcl > /dev/null
	NETLIST_DB=$(call latest_stage,$(TOP_OUT),cmb_top,odb) NETLIST_OUT=$(CHECK_OUT)/netlists/cmb_top.v \
	  $(LAYOUT) -log $(CHECK_OUT)/netlists/cmb_top.log scripts/scan_shift_netlist.tcl > /dev/null
	scripts/scan_shift netlist $(CHECK_OUT)/netlists/cmb_part.v $(CHECK_OUT)/netlists/cmb_part.sim.v
	scripts/scan_shift netlist $(CHECK_OUT)/netlists/cmb_top.v $(CHECK_OUT)/netlists/cmb_top.sim.v
	@echo "partition from $(call latest_stage,$(PART_OUT),cmb_part,odb), top from $(call latest_stage,$(TOP_OUT),cmb_top,odb)"

# scan flush
scan-shift: check-netlists
	@$(call needs,$(PART_OUT)/scan_chains.txt,partition scan chain report)
	@$(call needs,$(TOP_OUT)/scan_chains.tsv,top scan chain report)
	mkdir -p $(CHECK_OUT)/scan
	scripts/scan_shift chains --part $(PART_OUT)/scan_chains.txt --out $(CHECK_OUT)/scan/cmb_part.chains
	scripts/scan_shift chains --part $(PART_OUT)/scan_chains.txt --top $(TOP_OUT)/scan_chains.tsv \
	  --out $(CHECK_OUT)/scan/cmb_top.chains
	$(call simulation_files,$(CHECK_OUT)/scan/cmb_part.f,$(CHECK_OUT)/netlists/cmb_part.sim.v,tests/scan/scan_shift_tb.sv)
	$(call simulation_files,$(CHECK_OUT)/scan/cmb_top.f,$(CHECK_OUT)/netlists/cmb_part.sim.v \
	  $(CHECK_OUT)/netlists/cmb_top.sim.v,tests/scan/scan_shift_tb.sv)
	@echo "partition chains"
	@$(call simulate,$(CHECK_OUT)/scan/cmb_part.f,scan_shift_tb,+chains=$(CHECK_OUT)/scan/cmb_part.chains,\
	  $(CHECK_OUT)/scan/cmb_part.log,SCAN SHIFT PASS)
	@echo "top chains, the partitions' through their own netlist"
	@$(call simulate,$(CHECK_OUT)/scan/cmb_top.f,scan_shift_tb,-DSCAN_TOP +chains=$(CHECK_OUT)/scan/cmb_top.chains,\
	  $(CHECK_OUT)/scan/cmb_top.log,SCAN SHIFT PASS)

scan-shift-cases: scan-shift
	mkdir -p $(CHECK_OUT)/cases
	sed -f tests/cases/scan_shift_cut_link.sed $(CHECK_OUT)/netlists/cmb_part.sim.v > $(CHECK_OUT)/cases/cut_link.sim.v
	! cmp -s $(CHECK_OUT)/netlists/cmb_part.sim.v $(CHECK_OUT)/cases/cut_link.sim.v
	$(call simulation_files,$(CHECK_OUT)/cases/cut_link.f,$(CHECK_OUT)/cases/cut_link.sim.v,tests/scan/scan_shift_tb.sv)
	! ($(call simulate,$(CHECK_OUT)/cases/cut_link.f,scan_shift_tb,+chains=$(CHECK_OUT)/scan/cmb_part.chains,\
	  $(CHECK_OUT)/cases/cut_link.log,SCAN SHIFT PASS))
	grep -m1 '^FAIL chain' $(CHECK_OUT)/cases/cut_link.log

# four-state reset
reset-xcheck: check-netlists
	mkdir -p $(CHECK_OUT)/reset
	$(call simulation_files,$(CHECK_OUT)/reset/cmb_part.f,$(CHECK_OUT)/netlists/cmb_part.sim.v,tests/reset/reset_xcheck_tb.sv)
	$(call simulation_files,$(CHECK_OUT)/reset/cmb_top.f,$(CHECK_OUT)/netlists/cmb_part.sim.v \
	  $(CHECK_OUT)/netlists/cmb_top.sim.v,tests/reset/reset_xcheck_tb.sv)
	@echo "partition from an unknown start"
	@$(call simulate,$(CHECK_OUT)/reset/cmb_part.f,reset_xcheck_tb,-DRESET_PART,$(CHECK_OUT)/reset/cmb_part.log,RESET XCHECK PASS)
	@echo "top with the partitions' netlists from an unknown start"
	@$(call simulate,$(CHECK_OUT)/reset/cmb_top.f,reset_xcheck_tb,,$(CHECK_OUT)/reset/cmb_top.log,RESET XCHECK PASS)

reset-xcheck-cases: reset-xcheck
	mkdir -p $(CHECK_OUT)/cases
	sed -f tests/cases/reset_xcheck_unreset_flop.sed $(CHECK_OUT)/netlists/cmb_top.sim.v > $(CHECK_OUT)/cases/unreset.sim.v
	! cmp -s $(CHECK_OUT)/netlists/cmb_top.sim.v $(CHECK_OUT)/cases/unreset.sim.v
	$(call simulation_files,$(CHECK_OUT)/cases/unreset.f,$(CHECK_OUT)/netlists/cmb_part.sim.v \
	  $(CHECK_OUT)/cases/unreset.sim.v,tests/reset/reset_xcheck_tb.sv)
	! ($(call simulate,$(CHECK_OUT)/cases/unreset.f,reset_xcheck_tb,,$(CHECK_OUT)/cases/unreset.log,RESET XCHECK PASS))
	grep -m1 'credit_return is' $(CHECK_OUT)/cases/unreset.log

# targets that sign-off does not measure
CHECK_LEF = $(LEF_FILES) $(PART_LEF)

check-targets:
	@$(call needs,$(call latest_stage,$(PART_OUT),cmb_part,def),placed partition DEF)
	@$(call needs,$(call latest_stage,$(TOP_OUT),cmb_top,def),placed top DEF)
	scripts/check_targets --part $(call latest_stage,$(PART_OUT),cmb_part,def) \
	  --top $(call latest_stage,$(TOP_OUT),cmb_top,def) --lef $(CHECK_LEF)

check-targets-cases:
	mkdir -p $(CHECK_OUT)/cases
	for case in moved_partition west_pin; do \
	  sed -f tests/cases/check_targets_$$case.sed $(call latest_stage,$(TOP_OUT),cmb_top,def) > $(CHECK_OUT)/cases/$$case.def; \
	  ! scripts/check_targets --part $(call latest_stage,$(PART_OUT),cmb_part,def) --top $(CHECK_OUT)/cases/$$case.def \
	    --lef $(CHECK_LEF) > $(CHECK_OUT)/cases/$$case.txt || exit 1; done
	grep -m1 '^FAIL  channels' $(CHECK_OUT)/cases/moved_partition.txt
	grep -m1 '^FAIL  top no pin on the east or west edge' $(CHECK_OUT)/cases/west_pin.txt
	sed -f tests/cases/check_targets_few_cells.sed $(call latest_stage,$(PART_OUT),cmb_part,def) > $(CHECK_OUT)/cases/few_cells.def
	! scripts/check_targets --part $(CHECK_OUT)/cases/few_cells.def --top $(call latest_stage,$(TOP_OUT),cmb_top,def) \
	  --lef $(CHECK_LEF) > $(CHECK_OUT)/cases/few_cells.txt
	grep -m1 '^FAIL  partition cells' $(CHECK_OUT)/cases/few_cells.txt

# flat timing over both levels
# A level's extracted parasitics are taken only when they were written after that level's final database,
# since an older file names nets that the database may no longer have: sign-off's first, else the final
# stage's own extraction. Otherwise both corners read wires estimated from the placement of the last stage.
FLAT_OUT := $(CHECK_OUT)/flat
SIGNOFF_RUN_cmb_part ?= build/signoff/cmb_part
SIGNOFF_RUN_cmb_top ?= build/signoff/cmb_top
flat_source = $(if $(wildcard $(1)/final/$(2).odb),$(shell f=$(1)/final/$(2).odb; \
  s=$(SIGNOFF_RUN_$(2))/parasitics; if [ $$s/SS.spef -nt $$f -a $$s/FF.spef -nt $$f ]; then echo extracted; \
  elif [ $(1)/final.spef -nt $$f ]; then echo extracted by the flow; fi),)

# $(call flat_level,FOLDER,DESIGN)
define flat_level
	@$(call needs,$(call latest_stage,$(1),$(2),odb),placed $(2) database)
	FLAT_OUT=$(FLAT_OUT) FLAT_LEVEL=$(2) FLAT_LEVEL_DB=$(call latest_stage,$(1),$(2),odb) VIEW_OUT=$(VIEW_OUT) \
	  $(LAYOUT) -log $(FLAT_OUT)/$(2).log flow/flat_timing.tcl > /dev/null || { tail -20 $(FLAT_OUT)/$(2).log; exit 1; }
	if [ "$(call flat_source,$(1),$(2))" = extracted ]; then cp $(1)/final/$(2).v $(FLAT_OUT)/$(2).v; \
	  for corner in SS FF; do cp $(SIGNOFF_RUN_$(2))/parasitics/$$corner.spef $(FLAT_OUT)/$(2).$$corner.spef; done; \
	elif [ "$(call flat_source,$(1),$(2))" = "extracted by the flow" ]; then cp $(1)/final/$(2).v $(FLAT_OUT)/$(2).v; \
	  for corner in SS FF; do cp $(1)/final.spef $(FLAT_OUT)/$(2).$$corner.spef; done; \
	else for corner in SS FF; do cp $(FLAT_OUT)/$(2).estimated.spef $(FLAT_OUT)/$(2).$$corner.spef; done; fi
	@echo "$(2): $(or $(call flat_source,$(1),$(2)),estimated from $(call latest_stage,$(1),$(2),odb))"
endef

# $(call flat_run,TOP_NETLIST,MODE,CORNER,LOG)
flat_run = FLAT_OUT=$(FLAT_OUT) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_PART_NETLIST=$(FLAT_OUT)/cmb_part.v FLAT_TOP_NETLIST=$(1) \
  FLAT_PART_SPEF=$(FLAT_OUT)/cmb_part.$(3).spef FLAT_TOP_SPEF=$(FLAT_OUT)/cmb_top.$(3).spef \
  FLAT_PART_SOURCE="$(or $(call flat_source,$(PART_OUT),cmb_part),estimated)" \
  FLAT_TOP_SOURCE="$(or $(call flat_source,$(TOP_OUT),cmb_top),estimated)" \
  timeout 900 $(LAYOUT) -log $(4) flow/flat_timing.tcl > /dev/null

flat-timing:
	mkdir -p $(FLAT_OUT)
	$(call flat_level,$(PART_OUT),cmb_part)
	$(call flat_level,$(TOP_OUT),cmb_top)
	@failed=0; for mode in func shift; do for corner in SS FF; do \
	  $(call flat_run,$(FLAT_OUT)/cmb_top.v,$$mode,$$corner,$(FLAT_OUT)/$$mode.$$corner.log); status=$$?; \
	  grep -E '^(ok  |FAIL|FLAT TIMING)' $(FLAT_OUT)/$$mode.$$corner.log; \
	  grep -q "^FLAT TIMING PASS $$mode $$corner" $(FLAT_OUT)/$$mode.$$corner.log && [ $$status -eq 0 ] || failed=1; \
	done; done; grep -m1 '^parasitics' $(FLAT_OUT)/func.SS.log; exit $$failed

flat-timing-cases:
	mkdir -p $(CHECK_OUT)/cases
	@$(call needs,$(FLAT_OUT)/cmb_top.v,flat netlist of the top (make flat-timing first))
	sed -f tests/cases/flat_timing_sum_clock.sed $(FLAT_OUT)/cmb_top.v > $(CHECK_OUT)/cases/sum_clock.v
	! cmp -s $(FLAT_OUT)/cmb_top.v $(CHECK_OUT)/cases/sum_clock.v
	! $(call flat_run,$(CHECK_OUT)/cases/sum_clock.v,func,SS,$(CHECK_OUT)/cases/sum_clock.log)
	grep -m1 '^FAIL  func SS  sum output' $(CHECK_OUT)/cases/sum_clock.log
	sed -f tests/cases/flat_timing_short_budget.sed constraints/cmb_part.func.sdc > $(CHECK_OUT)/cases/short_budget.sdc
	! cmp -s constraints/cmb_part.func.sdc $(CHECK_OUT)/cases/short_budget.sdc
	! FLAT_PART_SDC=$(CHECK_OUT)/cases/short_budget.sdc $(call flat_run,$(FLAT_OUT)/cmb_top.v,func,SS,$(CHECK_OUT)/cases/short_budget.log)
	grep -m1 '^FAIL  func SS  partition budget row_valid' $(CHECK_OUT)/cases/short_budget.log
	sed -f tests/cases/flat_timing_short_scan_enable.sed constraints/cmb_part.shift.sdc > $(CHECK_OUT)/cases/short_scan_enable.sdc
	! cmp -s constraints/cmb_part.shift.sdc $(CHECK_OUT)/cases/short_scan_enable.sdc
	! FLAT_PART_SHIFT_SDC=$(CHECK_OUT)/cases/short_scan_enable.sdc $(call flat_run,$(FLAT_OUT)/cmb_top.v,shift,SS,$(CHECK_OUT)/cases/short_scan_enable.log)
	grep -m1 '^FAIL  shift SS  partition budget scan_en, latest' $(CHECK_OUT)/cases/short_scan_enable.log
	sed -f tests/cases/flat_timing_blanket_cut.sed constraints/cmb_top.shift.sdc > $(CHECK_OUT)/cases/blanket_cut.sdc
	! cmp -s constraints/cmb_top.shift.sdc $(CHECK_OUT)/cases/blanket_cut.sdc
	! FLAT_TOP_SHIFT_SDC=$(CHECK_OUT)/cases/blanket_cut.sdc $(call flat_run,$(FLAT_OUT)/cmb_top.v,shift,SS,$(CHECK_OUT)/cases/blanket_cut.log)
	grep -m1 '^FAIL  shift SS  crossing clk to reg_clk' $(CHECK_OUT)/cases/blanket_cut.log

# merge path classes on the routed top, with sign-off's parasitics
MERGE_NETLIST = $(TOP_OUT)/final/cmb_top.v
MERGE_SPEF = $(SIGNOFF_RUN_cmb_top)/parasitics/SS.spef

# laypnr times the inputs of a gate that share a net as switching together, where sign-off's timer takes them one at
# a time, so the session turns that off before the script. Left on, the worst path of top-14 at 1.000 ns reads
# +66.1 ps against sign-off's +73.3 ps.
MERGE_RUN = $(CHECK_OUT)/merge_paths.run.tcl
merge_run = printf 'set_joint_inputs 0\nsource flow/merge_paths.tcl\n' > $(MERGE_RUN)

# $(call merge_paths,NETLIST,REPORT) logs beside the report
merge_paths = MERGE_NETLIST=$(1) MERGE_SPEF=$(MERGE_SPEF) MERGE_PART_LIB=$(VIEW_OUT)/cmb_part_SS.lib MERGE_REPORT=$(2) \
  timeout 600 $(LAYOUT) -log $(basename $(2)).log $(MERGE_RUN) > /dev/null

merge-paths:
	@$(call needs,$(MERGE_NETLIST),final netlist of the top)
	@$(call needs,$(MERGE_SPEF),sign-off parasitics of the top)
	@$(call needs,$(VIEW_OUT)/cmb_part_SS.lib,SS timing view of the partition)
	@test $(MERGE_SPEF) -nt $(MERGE_NETLIST) || { echo "$(MERGE_SPEF) is older than $(MERGE_NETLIST)"; exit 1; }
	mkdir -p $(CHECK_OUT)
	$(merge_run)
	@$(call merge_paths,$(MERGE_NETLIST),$(CHECK_OUT)/merge_paths.txt); status=$$?; \
	  cat $(CHECK_OUT)/merge_paths.txt; grep -E '^(FAIL|MERGE PATHS)' $(CHECK_OUT)/merge_paths.log; \
	  [ $$status -eq 0 ] && grep -q '^MERGE PATHS PASS' $(CHECK_OUT)/merge_paths.log

# a netlist whose pair-order registers lost their name, and a period that the merge cannot meet
merge-paths-cases:
	@$(call needs,$(MERGE_NETLIST),final netlist of the top)
	@$(call needs,$(MERGE_SPEF),sign-off parasitics of the top)
	mkdir -p $(CHECK_OUT)/cases
	$(merge_run)
	sed -f tests/cases/merge_paths_renamed_pair_bits.sed $(MERGE_NETLIST) > $(CHECK_OUT)/cases/renamed_pair_bits.v
	! cmp -s $(MERGE_NETLIST) $(CHECK_OUT)/cases/renamed_pair_bits.v
	! $(call merge_paths,$(CHECK_OUT)/cases/renamed_pair_bits.v,$(CHECK_OUT)/cases/renamed_pair_bits.txt)
	grep -m1 '^FAIL  no register matches u_merge.precedes' $(CHECK_OUT)/cases/renamed_pair_bits.log
	! CORE_PERIOD_PS=800 $(call merge_paths,$(MERGE_NETLIST),$(CHECK_OUT)/cases/short_period.txt)
	grep -m1 '^FAIL  .*: slack -' $(CHECK_OUT)/cases/short_period.log

# the register files' clocking on sign-off's parasitics of the partition, one corner a session
RF_DATABASE := $(PART_OUT)/final/cmb_part.odb
RF_SPEF_DIR = $(SIGNOFF_RUN_cmb_part)/parasitics

# $(call register_file_timing,CORNER,LOG)
register_file_timing = RF_CORNER=$(1) RF_DATABASE=$(RF_DATABASE) RF_SPEF=$(RF_SPEF_DIR)/$(1).spef \
  timeout 600 $(LAYOUT) -log $(2) flow/register_file_timing.tcl > /dev/null

register-file-timing:
	@$(call needs,$(RF_DATABASE),final partition database)
	@for corner in FF SS; do $(call needs,$(RF_SPEF_DIR)/$$corner.spef,sign-off $$corner parasitics of the partition); \
	  test $(RF_SPEF_DIR)/$$corner.spef -nt $(RF_DATABASE) || { echo "$(RF_SPEF_DIR)/$$corner.spef is older than $(RF_DATABASE)"; exit 1; }; done
	mkdir -p $(CHECK_OUT)
	@failed=0; for corner in FF SS; do \
	  $(call register_file_timing,$$corner,$(CHECK_OUT)/register_files.$$corner.log); status=$$?; \
	  grep -E '^(ok|FAIL|FF:|SS:|REGISTER FILES)' $(CHECK_OUT)/register_files.$$corner.log; \
	  [ $$status -eq 0 ] && grep -q "^REGISTER FILES PASS $$corner" $(CHECK_OUT)/register_files.$$corner.log || failed=1; \
	done; exit $$failed

# a period at which the enables miss their gates' early edge
register-file-timing-cases:
	@$(call needs,$(RF_DATABASE),final partition database)
	mkdir -p $(CHECK_OUT)/cases
	! CORE_PERIOD_PS=300 $(call register_file_timing,SS,$(CHECK_OUT)/cases/register_files_short_period.log)
	grep -m1 '^FAIL  SS: enable setup at the gates -' $(CHECK_OUT)/cases/register_files_short_period.log
