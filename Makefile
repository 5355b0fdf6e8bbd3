include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := part-place

ci:
	bash scripts/ci_checks.sh

# protocol models, outside the landing checks
model:
	bash model/run_models.sh

# kit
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

export PLATFORM_DIR LEF_FILES MACRO_LIB_TT LIBS_SS LIBS_FF SIGNOFF_DIR DONT_USE THREADS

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

# Hand-off views of both levels: GDS, abstract, timing views at SS, TT and FF with their SPEF, netlist and the
# constraints of both modes. The partition's come from its views, the top's from flow/top/views.tcl.
PART_HANDOFF := $(HANDOFF_OUT)/cmb_part
.PHONY: handoff
handoff: part-final part-views $(foreach corner,SS TT FF,$(TOP_HANDOFF)/cmb_top_$(corner).lib) $(TOP_HANDOFF)/cmb_top.lef
	mkdir -p $(PART_HANDOFF)
	cp $(PART_OUT)/final/cmb_part.gds $(PART_OUT)/final/cmb_part.v $(VIEW_OUT)/cmb_part.lef $(PART_HANDOFF)/
	for corner in SS TT FF; do cp $(VIEW_OUT)/cmb_part_$$corner.lib $(VIEW_OUT)/cmb_part_$$corner.spef $(PART_HANDOFF)/; done
	cp constraints/cmb_part.func.sdc constraints/cmb_part.shift.sdc $(PART_HANDOFF)/
	cp $(TOP_OUT)/final/cmb_top.gds $(TOP_OUT)/final/cmb_top.v constraints/cmb_top.func.sdc constraints/cmb_top.shift.sdc $(TOP_HANDOFF)/
	rm -f $(TOP_HANDOFF)/cmb_top.views.sdc
	ls -l $(PART_HANDOFF) $(TOP_HANDOFF)

# Sign-off rebuilds what is missing or out of date at every level, runs the command on each level and then the
# project's own scripts. Only SIGNOFF PASS at every level counts, so an open verdict fails here too.
# The partition's gate-level simulations compile in several GB each, so its run takes fewer cores than the
# top's, whose DRC windows are most of its time.
SIGNOFF_OUT := build/signoff
PART_SIGNOFF_CORES ?= 4
TOP_SIGNOFF_CORES ?= 12

# $(call signoff_level,LEVEL,CORES) adds LEVEL to $$failed unless its run ends in SIGNOFF PASS
signoff_level = signoff run signoff/$(1).toml --record -j $(2) 2>&1 | tee $(SIGNOFF_OUT)/$(1).log; \
  tail -1 $(SIGNOFF_OUT)/$(1).log | grep -q '^SIGNOFF PASS' || failed="$$failed $(1)"

.PHONY: signoff
signoff:
	$(MAKE) part-final part-views top-final
	mkdir -p $(SIGNOFF_OUT)
	@failed=""; $(call signoff_level,cmb_part,$(PART_SIGNOFF_CORES)); $(call signoff_level,cmb_top,$(TOP_SIGNOFF_CORES)); \
	$(MAKE) --no-print-directory signoff-scripts || failed="$$failed scripts"; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; echo "signed off at every level"
