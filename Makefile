include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := part-place

ci:
	bash scripts/ci_checks.sh

# protocol models, outside the landing checks
model:
	bash model/run_models.sh

# kit, from the flow scripts' installation that the environment names
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
LIBS_SS := $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group))))
LIBS_FF := $(subst _SS_,_FF_,$(LIBS_SS))
MACRO_LIB_TT := $(LIB_DIR)/fakeregfile_128x64.lib
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SIGNOFF_DIR := /opt/signoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# cells kept out of synthesis: the platform's congested cells, flops without a scan twin, latches
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*

# Core period in ps, which the constraints read. Both levels are laid out at the 1 GHz grade's period, and each
# sign-off configuration sets its own grade's period when it times the same layout.
CORE_PERIOD_PS ?= 1000

export PLATFORM_DIR LEF_FILES MACRO_LIB_TT LIBS_SS LIBS_FF SIGNOFF_DIR DONT_USE THREADS CORE_PERIOD_PS

# partition
PART_RTL ?= rtl/cmb_pkg.sv rtl/part/cmb_part_pkg.sv rtl/cmb_clock_gate.sv rtl/cmb_sram_128x64.sv \
  $(filter-out rtl/part/cmb_part_pkg.sv,$(sort $(wildcard rtl/part/*.sv)))
PART_OUT ?= build/cmb_part
PART_SDC := constraints/cmb_part.func.sdc
PART_FLOW := flow/part_settings.tcl flow/part_common.tcl
PART_NETLIST := $(PART_OUT)/synth/cmb_part.v
LIB_FILES := $(LIBS_SS) $(MACRO_LIB_TT)

export PART_RTL PART_OUT PART_SDC PART_NETLIST LIB_FILES

.PHONY: ci model part-synth part-floorplan part-global-place part-gpl part-place part-cts part-route part-final part-check part-check-floorplan part-cases \
  part-picture part-final-picture part-equivalence part-equivalence-final part-early

part-synth: $(PART_NETLIST)
$(PART_NETLIST): $(PART_RTL) tools/cmb_part_synth.tcl $(PART_SDC)
	mkdir -p $(@D)
	$(call synthesize,tools/cmb_part_synth.tcl,$(@D))

part-floorplan: $(PART_OUT)/floorplan.odb
$(PART_OUT)/floorplan.odb: $(PART_NETLIST) $(PART_FLOW) flow/part_floorplan.tcl flow/part_pdn.tcl flow/part_pins.tcl flow/part_scan_swap.tcl
	$(call layout_step,flow/part_floorplan.tcl,$(PART_OUT)/floorplan.log)

part-global-place: $(PART_OUT)/global_place.odb
$(PART_OUT)/global_place.odb: $(PART_OUT)/floorplan.odb flow/part_global_place.tcl flow/part_scan_stitch.tcl
	$(call layout_step,flow/part_global_place.tcl,$(PART_OUT)/global_place.log)

part-gpl: part-global-place

part-place: $(PART_OUT)/detail_place.odb
$(PART_OUT)/detail_place.odb: $(PART_OUT)/global_place.odb flow/part_detail_place.tcl
	$(call layout_step,flow/part_detail_place.tcl,$(PART_OUT)/detail_place.log)

part-cts: $(PART_OUT)/cts.odb
$(PART_OUT)/cts.odb: $(PART_OUT)/detail_place.odb flow/part_cts.tcl
	$(call layout_step,flow/part_cts.tcl,$(PART_OUT)/cts.log)

part-route: $(PART_OUT)/route.odb
$(PART_OUT)/route.odb: $(PART_OUT)/cts.odb flow/part_route.tcl
	$(call layout_step,flow/part_route.tcl,$(PART_OUT)/route.log)

part-final: $(PART_OUT)/final/cmb_part.gds
$(PART_OUT)/final/cmb_part.odb: $(PART_OUT)/route.odb flow/part_final.tcl flow/extraction.tcl
	PART_ROUTED=route $(call layout_step,flow/part_final.tcl,$(PART_OUT)/final.log)
$(PART_OUT)/final/cmb_part.gds: $(PART_OUT)/final/cmb_part.odb flow/part_gds.py
	$(KLAYOUT_PYTHON) flow/part_gds.py $(PART_OUT)/final/cmb_part.def $@ > $(PART_OUT)/gds.log 2>&1 || { tail -20 $(PART_OUT)/gds.log; exit 1; }

part-equivalence: $(PART_OUT)/detail_place.odb
	$(call part_equivalence,$(realpath $(PART_OUT))/equivalence,$(PART_OUT)/detail_place.v,$(PART_OUT)/synth/stages,$(PART_RTL),0)

# the routed netlist against the RTL, which sign-off's own register pairing can't follow on offset bus ranges
part-equivalence-final: $(PART_OUT)/final/cmb_part.odb
	$(call part_equivalence,$(realpath $(PART_OUT))/equivalence_final,$(PART_OUT)/final/cmb_part.v,$(PART_OUT)/synth/stages,$(PART_RTL),0)

part-check: $(PART_OUT)/detail_place.odb
	scripts/check_floorplan $(PART_OUT)/detail_place.def --settings flow/part_settings.tcl --lef $(LEF_FILES)

part-check-floorplan: part-check part-cases

part-early: $(PART_OUT)/detail_place.odb
	signoff validate signoff/cmb_part.toml
	signoff run signoff/cmb_part.toml --early $(PART_OUT)/detail_place.def

part-picture: $(PART_OUT)/detail_place.png
$(PART_OUT)/detail_place.png: $(PART_OUT)/detail_place.odb flow/part_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) flow/part_picture.tcl > $(PART_OUT)/picture.log 2>&1

part-final-picture: $(PART_OUT)/final.png
$(PART_OUT)/final.png: $(PART_OUT)/final/cmb_part.odb flow/part_final_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) flow/part_final_picture.tcl > $(PART_OUT)/final_picture.log 2>&1

# Each bad input in tests/cases must stop the flow or fail the floorplan check, for the reason it was written for.
part-cases: $(PART_NETLIST) $(PART_OUT)/detail_place.odb
	mkdir -p $(PART_OUT)/cases
	$(call layout_step_fails,flow/part_floorplan.tcl,$(PART_OUT)/cases/unconstrained.log,check_setup found gaps,\
	  PART_SDC=tests/cases/cmb_part_unconstrained_sums.sdc PART_OUT=$(PART_OUT)/cases)
	$(call layout_step_fails,flow/part_floorplan.tcl,$(PART_OUT)/cases/renamed.log,matches nothing,\
	  PART_SDC=tests/cases/cmb_part_renamed_port.sdc PART_OUT=$(PART_OUT)/cases)
	$(call layout_step_fails,flow/part_floorplan.tcl,$(PART_OUT)/cases/outline.log,outside of the core,\
	  PART_SETTINGS=tests/cases/cmb_part_short_outline.tcl PART_OUT=$(PART_OUT)/cases)
	$(call layout_step_fails,flow/part_floorplan.tcl,$(PART_OUT)/cases/supply.log,is not on a POWER net,\
	  PART_PDN=tests/cases/cmb_part_open_macro_supply.tcl PART_OUT=$(PART_OUT)/cases)
	! scripts/check_floorplan $(PART_OUT)/detail_place.def --settings tests/cases/cmb_part_wide_halo.tcl \
	  --lef $(LEF_FILES) > $(PART_OUT)/cases/halo.txt
	grep FAIL $(PART_OUT)/cases/halo.txt
	sed -f tests/cases/cmb_part_broken_chain.sed $(PART_OUT)/detail_place.def > $(PART_OUT)/cases/broken_chain.def
	! scripts/check_floorplan $(PART_OUT)/cases/broken_chain.def --settings flow/part_settings.tcl \
	  --lef $(LEF_FILES) > $(PART_OUT)/cases/chain.txt
	grep 'FAIL  chain' $(PART_OUT)/cases/chain.txt
	sed -f tests/cases/cmb_part_inverted_gate.sed $(PART_OUT)/detail_place.v > $(PART_OUT)/cases/inverted_gate.v
	! cmp -s $(PART_OUT)/detail_place.v $(PART_OUT)/cases/inverted_gate.v
	$(call part_equivalence,$(realpath $(PART_OUT))/cases/equivalence,$(PART_OUT)/cases/inverted_gate.v,$(PART_OUT)/synth/stages,$(PART_RTL),1)

# top level
include tools/top.mk
-include tools/checks.mk

# ECO revision: patched copies of the RTL and testbench, the patch netlist and its layout stage
-include eco/eco.mk
include eco/bench.mk
include eco/layout.mk
include eco/faults.mk

# picture of the top's own cells
include flow/top/picture.mk
include tests/trace.mk
include tests/extra/extra.mk
include tests/formal/formal.mk
include tests/power/power.mk
include tests/formal/sram_gate.mk

# Hand-off views of both levels and of both revisions of the top: database with its DEF, GDS, abstract, timing
# views at SS, TT and FF with their SPEF, netlist, and a plain SDC of each mode. The partition's views come from
# its own view stage, the top's from flow/top/views.tcl, and the SDC from flow/handoff_sdc.tcl.
PART_HANDOFF := $(HANDOFF_OUT)/cmb_part
HANDOFF_CHECK := build/handoff_check
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# Each speed grade gets its own SDC of each mode, for the same layout and views: 1ghz at 1000 ps, 850mhz at 1176 ps.
HANDOFF_GRADES := 1ghz 850mhz
grade_period_1ghz := 1000
grade_period_850mhz := 1176

# $(call handoff_files,FOLDER,DESIGN) and $(call handoff_checks,FOLDER) list a level's hand-off and its SDC checks
handoff_files = $(addprefix $(1)/$(2),.odb .def .gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),.$(grade).$(mode).sdc)))
handoff_checks = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/$(notdir $(1)).$(grade).$(mode).txt))

# The ECO revision's part is built once the ECO's final stage has written its GDS. make handoff HANDOFF_ECO=
# collects the base revision alone.
HANDOFF_ECO = $(call handoff_files,$(ECO_HANDOFF),cmb_top) $(call handoff_checks,$(ECO_HANDOFF)) \
  $(HANDOFF_CHECK)/cmb_top_eco.pins.txt

.PHONY: handoff handoff-check handoff-cases pin-table pin-table-check pin-table-cases
handoff handoff-check handoff-cases: THREADS = 4

handoff: pin-table-check $(call handoff_files,$(PART_HANDOFF),cmb_part) $(call handoff_checks,$(PART_HANDOFF)) \
  $(call handoff_files,$(TOP_HANDOFF),cmb_top) $(call handoff_checks,$(TOP_HANDOFF)) $(HANDOFF_ECO)
	@cat $(filter %.txt,$^)
	ls -l $(PART_HANDOFF) $(TOP_HANDOFF) $(if $(HANDOFF_ECO),$(ECO_HANDOFF))

handoff-check: $(call handoff_checks,$(PART_HANDOFF)) $(call handoff_checks,$(TOP_HANDOFF)) $(filter %.txt,$(HANDOFF_ECO))
	@cat $^

# partition
$(addprefix $(PART_HANDOFF)/cmb_part.,odb def v): $(PART_OUT)/final/cmb_part.odb
	mkdir -p $(@D) && cp $(PART_OUT)/final/$(@F) $@
$(PART_HANDOFF)/cmb_part.gds: $(PART_OUT)/final/cmb_part.gds
	mkdir -p $(@D) && cp $< $@
$(PART_HANDOFF)/cmb_part.lef: $(PART_LEF)
	mkdir -p $(@D) && cp $< $@
$(PART_HANDOFF)/cmb_part_%.lib: $(VIEW_OUT)/cmb_part_%.lib
	mkdir -p $(@D) && cp $< $@
$(PART_HANDOFF)/cmb_part_%.spef: $(VIEW_OUT)/cmb_part_%.lib
	mkdir -p $(@D) && cp $(VIEW_OUT)/$(@F) $@

# both revisions of the top
$(addprefix $(TOP_HANDOFF)/cmb_top.,odb def v): $(TOP_OUT)/final/cmb_top.odb
	mkdir -p $(@D) && cp $(TOP_OUT)/final/$(@F) $@
$(TOP_HANDOFF)/cmb_top.gds: $(TOP_OUT)/final/cmb_top.gds
	mkdir -p $(@D) && cp $< $@
$(addprefix $(ECO_HANDOFF)/cmb_top.,odb def v gds): $(ECO_OUT)/final/cmb_top.gds
	mkdir -p $(@D) && cp $(ECO_OUT)/final/$(@F) $@
TOP_VIEW_FILES := cmb_top.lef $(foreach corner,$(HANDOFF_CORNERS),cmb_top_$(corner).lib)
TOP_SPEF_FILES := $(foreach corner,$(HANDOFF_CORNERS),cmb_top_$(corner).spef)
$(foreach folder,$(TOP_HANDOFF) $(ECO_HANDOFF),$(addprefix $(folder)/,$(TOP_VIEW_FILES))): $(HANDOFF_OUT)/%: $(HANDOFF_VIEWS)/%
	mkdir -p $(@D) && cp $< $@
$(foreach folder,$(TOP_HANDOFF) $(ECO_HANDOFF),$(addprefix $(folder)/,$(TOP_SPEF_FILES))): $(HANDOFF_OUT)/%.spef: $(HANDOFF_VIEWS)/%.lib
	mkdir -p $(@D) && cp $(HANDOFF_VIEWS)/$*.spef $@
.SECONDARY: $(foreach revision,cmb_top cmb_top_eco,$(addprefix $(HANDOFF_VIEWS)/$(revision)/,$(TOP_VIEW_FILES)))

# The plain SDC of each mode is the committed one run as sign-off runs it on the final layout, with the clock
# arrival procedures replaced by what they returned on the hand-off netlist and SPEF at all three corners.
# A check then reads it in sta with nothing else, and its setup and hold slack must match those of the
# committed SDC within 1 ps.
HANDOFF_SESSION_INPUTS = $(1)/$(2).v $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).spef) flow/handoff_session.tcl
handoff_session = HANDOFF_DESIGN=$(2) HANDOFF_NETLIST=$(1)/$(2).v HANDOFF_SPEF=$(1)/$(2)_SS.spef \
  HANDOFF_LIBS="$(3)" HANDOFF_LEFS="$(4)"
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(THREADS)
HANDOFF_STA = sta -no_init -exit

# $(call handoff_plain_session,FOLDER,DESIGN,LIBS,SDC,LOG) reads a plain SDC, and a failed session fails its check
handoff_plain_session = $(call handoff_session,$(1),$(2),$(3),) HANDOFF_PLAIN=1 HANDOFF_SDC=$(4) \
  $(HANDOFF_STA) flow/handoff_timing.tcl > $(5) 2>&1 || echo "session error: exit status $$?" >> $(5)

# $(call handoff_level,FOLDER,DESIGN,LIBS,LEFS,INPUTS,GRADE), where INPUTS are the other hand-off files that it reads
define handoff_level
$(1)/$(2).$(6).%.sdc: constraints/$(2).%.sdc $(call HANDOFF_SESSION_INPUTS,$(1),$(2)) $(5) flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_CHECK)
	$(call handoff_session,$(1),$(2),$(3),$(4)) CORE_PERIOD_PS=$(grade_period_$(6)) HANDOFF_SDC_SOURCE=$$< HANDOFF_SDC_TARGET=$$@ \
	  $$(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_CHECK)/$(notdir $(1)).$(6).$$*.sdc.log 2>&1 || \
	  { tail -5 $(HANDOFF_CHECK)/$(notdir $(1)).$(6).$$*.sdc.log; exit 1; }

$(HANDOFF_CHECK)/$(notdir $(1)).$(6).%.txt: $(1)/$(2).$(6).%.sdc constraints/$(2).%.sdc $(call HANDOFF_SESSION_INPUTS,$(1),$(2)) $(5) \
  flow/handoff_timing.tcl scripts/check_handoff_sdc
	$(call handoff_session,$(1),$(2),$(3),$(4)) CORE_PERIOD_PS=$(grade_period_$(6)) HANDOFF_SDC=constraints/$(2).$$*.sdc \
	  $$(HANDOFF_OPENROAD) flow/handoff_timing.tcl > $$(basename $$@).committed.log 2>&1 || \
	  { tail -5 $$(basename $$@).committed.log; exit 1; }
	$$(call handoff_plain_session,$(1),$(2),$(3),$$<,$$(basename $$@).plain.log)
	scripts/check_handoff_sdc --name "$(notdir $(1)) $(6) $$*" --sdc $$< --committed $$(basename $$@).committed.log \
	  --plain $$(basename $$@).plain.log > $$@.new; status=$$$$?; cat $$@.new; test $$$$status -eq 0 && mv $$@.new $$@
endef

HANDOFF_TOP_LIBS := $(LIBS_SS) $(MACRO_LIB_TT) $(PART_HANDOFF)/cmb_part_SS.lib
HANDOFF_TOP_LEFS := $(LEF_FILES) $(PART_HANDOFF)/cmb_part.lef
HANDOFF_TOP_INPUTS := $(PART_HANDOFF)/cmb_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(PART_HANDOFF)/cmb_part_$(corner).lib)
$(foreach grade,$(HANDOFF_GRADES),\
  $(eval $(call handoff_level,$(PART_HANDOFF),cmb_part,$(LIBS_SS) $(MACRO_LIB_TT),$(LEF_FILES),,$(grade))) \
  $(eval $(call handoff_level,$(TOP_HANDOFF),cmb_top,$(HANDOFF_TOP_LIBS),$(HANDOFF_TOP_LEFS),$(HANDOFF_TOP_INPUTS),$(grade))) \
  $(eval $(call handoff_level,$(ECO_HANDOFF),cmb_top,$(HANDOFF_TOP_LIBS),$(HANDOFF_TOP_LEFS),$(HANDOFF_TOP_INPUTS),$(grade))))

# A hand-off SDC that still sources the clock arrival procedures, and one whose clocks stay ideal, must each
# fail the check.
handoff-cases: $(HANDOFF_CHECK)/cmb_part.1ghz.func.txt
	mkdir -p $(HANDOFF_CHECK)/cases
	for case in sources_helper ideal_clock; do sdc=$(HANDOFF_CHECK)/cases/$$case.sdc; log=$(HANDOFF_CHECK)/cases/$$case; \
	  sed -f tests/cases/handoff_sdc_$$case.sed $(PART_HANDOFF)/cmb_part.1ghz.func.sdc > $$sdc; \
	  ! cmp -s $(PART_HANDOFF)/cmb_part.1ghz.func.sdc $$sdc || exit 1; \
	  $(call handoff_plain_session,$(PART_HANDOFF),cmb_part,$(LIBS_SS) $(MACRO_LIB_TT),$$sdc,$$log.plain.log); \
	  ! scripts/check_handoff_sdc --name "case $$case" --sdc $$sdc --committed $(HANDOFF_CHECK)/cmb_part.1ghz.func.committed.log \
	    --plain $$log.plain.log > $$log.txt || exit 1; cat $$log.txt; done
	grep -m1 'FAIL  hand-off SDC: read_sdc error: .* sources /opt/signoff/sdc.tcl' $(HANDOFF_CHECK)/cases/sources_helper.txt
	grep -m1 'FAIL  setup' $(HANDOFF_CHECK)/cases/ideal_clock.txt

# The pin tables of the integration notes are written from the placed DEF of each level, and the check fails
# when the committed tables differ from fresh ones.
PIN_TABLE_INPUTS := --top $(TOP_OUT)/final/cmb_top.def --part $(PART_OUT)/final/cmb_part.def
pin-table: $(TOP_OUT)/final/cmb_top.odb $(PART_OUT)/final/cmb_part.odb
	scripts/pin_table $(PIN_TABLE_INPUTS) --write doc/integration.rst

pin-table-check: $(TOP_OUT)/final/cmb_top.odb $(PART_OUT)/final/cmb_part.odb
	scripts/pin_table $(PIN_TABLE_INPUTS) --check doc/integration.rst

# the ECO revision keeps the base revision's pins
$(HANDOFF_CHECK)/cmb_top_eco.pins.txt: $(ECO_OUT)/final/cmb_top.gds doc/integration.rst scripts/pin_table
	mkdir -p $(@D)
	scripts/pin_table --top $(ECO_OUT)/final/cmb_top.def --part $(PART_OUT)/final/cmb_part.def --check doc/integration.rst \
	  > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

pin-table-cases: $(TOP_OUT)/final/cmb_top.odb $(PART_OUT)/final/cmb_part.odb
	mkdir -p $(HANDOFF_CHECK)/cases
	sed -f tests/cases/pin_table_moved_pin.sed $(TOP_OUT)/final/cmb_top.def > $(HANDOFF_CHECK)/cases/moved_pin.def
	! cmp -s $(TOP_OUT)/final/cmb_top.def $(HANDOFF_CHECK)/cases/moved_pin.def
	! scripts/pin_table --top $(HANDOFF_CHECK)/cases/moved_pin.def --part $(PART_OUT)/final/cmb_part.def \
	  --check doc/integration.rst > $(HANDOFF_CHECK)/cases/moved_pin.txt
	cat $(HANDOFF_CHECK)/cases/moved_pin.txt
	grep -q '^PIN TABLE FAIL' $(HANDOFF_CHECK)/cases/moved_pin.txt

# Sign-off rebuilds what is missing or out of date at every level, runs the command on each configuration of
# both grades and then the project's own scripts. Only SIGNOFF PASS counts, so an open verdict fails here too,
# and each grade gets its own verdict. The 1 GHz tops read the 1 GHz partition run, so it comes before them.
# The partition's gate-level simulations compile in several GB each, so its run takes fewer cores than the
# top's, whose DRC windows are most of its time.
SIGNOFF_OUT := build/signoff
PART_SIGNOFF_CORES ?= 4
TOP_SIGNOFF_CORES ?= 12

# $(call signoff_level,CONFIGURATION,CORES,VARIABLE) adds CONFIGURATION to $$VARIABLE unless it ends in SIGNOFF PASS
signoff_level = signoff run signoff/$(1).toml --record -j $(2) 2>&1 | tee $(SIGNOFF_OUT)/$(1).log; \
  tail -1 $(SIGNOFF_OUT)/$(1).log | grep -q '^SIGNOFF PASS' || $(3)="$$$(3) $(1)"

# The ECO revision is judged as a level of its own, and the project's scripts run on both revisions of the top,
# the ECO's with its own chains and its own sign-off parasitics. At 1 GHz only flat timing depends on the period.
ECO_SCRIPTS = CORE_PERIOD_PS=1176 TOP_OUT=$(ECO_OUT) CHECK_OUT=build/checks_eco SIGNOFF_RUN_cmb_top=$(SIGNOFF_OUT)/cmb_top_eco
FLAT_1000 = CORE_PERIOD_PS=1000 SIGNOFF_RUN_cmb_part=$(SIGNOFF_OUT)/cmb_part_1000
FLAT_1000_BASE = $(FLAT_1000) CHECK_OUT=build/checks_1000 SIGNOFF_RUN_cmb_top=$(SIGNOFF_OUT)/cmb_top_1000
FLAT_1000_ECO = $(FLAT_1000) TOP_OUT=$(ECO_OUT) CHECK_OUT=build/checks_eco_1000 SIGNOFF_RUN_cmb_top=$(SIGNOFF_OUT)/cmb_top_eco_1000

# Release runs judge the built levels against the figures that make signoff recorded, so they come after it and
# cannot record. Each configuration gets its own folder, one run at a time, and an open item fails.
RELEASE_OUT := build/release
SIGNOFF_CONFIGURATIONS := cmb_part cmb_part_1000 cmb_top cmb_top_eco cmb_top_1000 cmb_top_eco_1000

.PHONY: release
release:
	mkdir -p $(RELEASE_OUT)
	@failed=""; for config in $(SIGNOFF_CONFIGURATIONS); do \
	  case $$config in cmb_part*) cores=$(PART_SIGNOFF_CORES);; *) cores=$(TOP_SIGNOFF_CORES);; esac; \
	  signoff run signoff/$$config.toml --release -j $$cores --out $(RELEASE_OUT)/$$config > $(RELEASE_OUT)/$$config.log 2>&1; \
	  tail -1 $(RELEASE_OUT)/$$config.log; \
	  tail -1 $(RELEASE_OUT)/$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "release bars not met:$$failed"; exit 1; fi

.PHONY: signoff
signoff:
	$(MAKE) part-final part-views top-final top-eco-final top-eco-synth eco-bench-src
	mkdir -p $(SIGNOFF_OUT)
	@failed=""; failed_1000=""; \
	$(call signoff_level,cmb_part,$(PART_SIGNOFF_CORES),failed); \
	$(call signoff_level,cmb_part_1000,$(PART_SIGNOFF_CORES),failed_1000); \
	$(call signoff_level,cmb_top,$(TOP_SIGNOFF_CORES),failed); \
	$(call signoff_level,cmb_top_eco,$(TOP_SIGNOFF_CORES),failed); \
	$(call signoff_level,cmb_top_1000,$(TOP_SIGNOFF_CORES),failed_1000); \
	$(call signoff_level,cmb_top_eco_1000,$(TOP_SIGNOFF_CORES),failed_1000); \
	$(MAKE) --no-print-directory signoff-scripts CORE_PERIOD_PS=1176 || failed="$$failed scripts"; \
	$(MAKE) --no-print-directory signoff-scripts $(ECO_SCRIPTS) || failed="$$failed eco-scripts"; \
	$(MAKE) --no-print-directory top-eco-cells || failed="$$failed eco-cells"; \
	$(MAKE) --no-print-directory eco-proof || failed="$$failed eco-proof"; \
	$(MAKE) --no-print-directory flat-timing $(FLAT_1000_BASE) || failed_1000="$$failed_1000 flat-timing"; \
	$(MAKE) --no-print-directory flat-timing $(FLAT_1000_ECO) || failed_1000="$$failed_1000 eco-flat-timing"; \
	$(MAKE) --no-print-directory merge-paths $(FLAT_1000_BASE) || failed_1000="$$failed_1000 merge-paths"; \
	$(MAKE) --no-print-directory merge-paths $(FLAT_1000_ECO) || failed_1000="$$failed_1000 eco-merge-paths"; \
	if [ -n "$$failed" ]; then echo "850 MHz grade not signed off:$$failed"; else echo "850 MHz grade signed off at every level"; fi; \
	if [ -n "$$failed_1000" ]; then echo "1 GHz grade not signed off:$$failed_1000"; else echo "1 GHz grade signed off at every level"; fi; \
	test -z "$$failed$$failed_1000"
