# top level
TOP_RTL ?= rtl/cmb_pkg.sv rtl/cmb_clock_gate.sv rtl/cmb_sync.sv $(sort $(wildcard rtl/top/*.sv))
TOP_OUT ?= build/cmb_top
TOP_SDC := constraints/cmb_top.func.sdc
TOP_NETLIST := $(TOP_OUT)/synth/cmb_top.v
TOP_FLOW := flow/top/settings.tcl flow/top/common.tcl

# partition views
VIEW_OUT := $(PART_OUT)/views
PART_VIEW_SS := $(VIEW_OUT)/cmb_part_SS.lib
PART_LEF := $(VIEW_OUT)/cmb_part.lef
PART_PLACED = $(firstword $(wildcard $(addprefix $(PART_OUT)/,final/cmb_part.odb route.odb cts.odb detail_place.odb)))
corner_libs = $(subst _SS_,_$(1)_,$(LIBS_SS)) $(MACRO_LIB_TT)

# Until the partition has a timing view, synthesis reads its source for the ports of the black box.
TOP_SYNTH_RTL = $(TOP_RTL) $(if $(wildcard $(PART_VIEW_SS)),,$(PART_RTL))

export TOP_OUT TOP_SDC TOP_NETLIST PART_LEF VIEW_OUT

.PHONY: part-views top-synth top-floorplan top-global-place top-spares top-place top-cts top-route top-eco top-final top-final-picture top-picture top-early top-cases

part-views: $(PART_LEF) $(foreach corner,SS TT FF,$(VIEW_OUT)/cmb_part_$(corner).lib)

$(VIEW_OUT)/cmb_part_%.lib: $(PART_PLACED) flow/views.tcl flow/view_constraints.tcl flow/extraction.tcl $(PART_SDC)
	@test -n "$(PART_PLACED)" || { echo "no placed partition database in $(PART_OUT)"; exit 1; }
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*)" PART_PLACED=$(PART_PLACED) \
	  $(call layout_step,flow/views.tcl,$(@D)/views_$*.log)

$(PART_LEF): $(VIEW_OUT)/cmb_part_SS.lib

top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(TOP_RTL) tools/synth_top.tcl $(TOP_SDC) $(wildcard $(PART_VIEW_SS))
	mkdir -p $(@D)
	TOP_RTL="$(TOP_SYNTH_RTL)" PART_VIEW_SS="$(wildcard $(PART_VIEW_SS))" \
	  $(call synthesize,tools/synth_top.tcl,$(@D))
	grep -E 'FLOW-04[0-9]' $(@D)/synth.log

top-floorplan: $(TOP_OUT)/floorplan.odb
$(TOP_OUT)/floorplan.odb: $(TOP_NETLIST) $(PART_LEF) $(PART_VIEW_SS) $(TOP_FLOW) flow/top/floorplan.tcl \
  flow/top/pins.tcl flow/top/pdn.tcl flow/top/regions.tcl flow/part_scan_swap.tcl
	$(call layout_step,flow/top/floorplan.tcl,$(TOP_OUT)/floorplan.log)

top-global-place: $(TOP_OUT)/global_place.odb
$(TOP_OUT)/global_place.odb: $(TOP_OUT)/floorplan.odb flow/top/global_place.tcl
	$(call layout_step,flow/top/global_place.tcl,$(TOP_OUT)/global_place.log)

top-spares: $(TOP_OUT)/spares.odb
$(TOP_OUT)/spares.odb: $(TOP_OUT)/global_place.odb flow/top/spares.tcl
	$(call layout_step,flow/top/spares.tcl,$(TOP_OUT)/spares.log)

$(TOP_OUT)/repaired.odb: $(TOP_OUT)/spares.odb flow/top/scan_repair.tcl flow/top/scan_chains.tcl
	$(call layout_step,flow/top/scan_repair.tcl,$(TOP_OUT)/scan_repair.log)

top-place: $(TOP_OUT)/detail_place.odb
$(TOP_OUT)/detail_place.odb: $(TOP_OUT)/repaired.odb flow/top/detail_place.tcl
	$(call layout_step,flow/top/detail_place.tcl,$(TOP_OUT)/detail_place.log)

top-picture: $(TOP_OUT)/detail_place.png
$(TOP_OUT)/detail_place.png: $(TOP_OUT)/detail_place.odb flow/top/picture.tcl
	PICTURE_DEF=$(TOP_OUT)/detail_place.def QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/picture.tcl \
	  > $(TOP_OUT)/picture.log 2>&1 || { tail -20 $(TOP_OUT)/picture.log; exit 1; }

top-early: $(TOP_OUT)/detail_place.odb part-views
	signoff run signoff/cmb_top.toml --early $(TOP_OUT)/detail_place.def
	signoff validate signoff/cmb_top.toml

# Each bad input in tests/cases must stop its stage: unconstrained credits the floorplan, and a partition view
# without its tree delay the clock tree.
top-cases: $(TOP_NETLIST) $(PART_LEF) $(PART_VIEW_SS) $(TOP_OUT)/detail_place.odb
	mkdir -p $(TOP_OUT)/cases
	! TOP_OUT=$(TOP_OUT)/cases TOP_SDC=tests/cases/top_credit_unconstrained.sdc \
	  $(LAYOUT) -log $(TOP_OUT)/cases/credit.log flow/top/floorplan.tcl > /dev/null 2>&1
	grep -B3 'check_setup found gaps' $(TOP_OUT)/cases/credit.log
	mkdir -p $(TOP_OUT)/cases/views
	cp $(VIEW_OUT)/cmb_part.lef $(VIEW_OUT)/cmb_part_FF.lib $(TOP_OUT)/cases/views/
	sed -f tests/cases/top_view_without_tree.sed $(VIEW_OUT)/cmb_part_SS.lib > $(TOP_OUT)/cases/views/cmb_part_SS.lib
	cp $(TOP_OUT)/detail_place.odb $(TOP_OUT)/cases/detail_place.odb
	$(call layout_step_fails,flow/top/cts.tcl,$(TOP_OUT)/cases/tree.log,states no tree delay,\
	  TOP_OUT=$(TOP_OUT)/cases VIEW_OUT=$(TOP_OUT)/cases/views PART_LEF=$(TOP_OUT)/cases/views/cmb_part.lef)

top-cts: $(TOP_OUT)/cts.odb
$(TOP_OUT)/cts.odb: $(TOP_OUT)/detail_place.odb $(VIEW_OUT)/cmb_part_FF.lib flow/top/cts.tcl flow/top/interface.tcl
	$(call layout_step,flow/top/cts.tcl,$(TOP_OUT)/cts.log)

PART_GDS := $(PART_OUT)/final/cmb_part.gds

top-route: $(TOP_OUT)/route.odb
$(TOP_OUT)/route.odb: $(TOP_OUT)/cts.odb flow/top/route.tcl
	$(call layout_step,flow/top/route.tcl,$(TOP_OUT)/route.log)

top-eco: $(TOP_OUT)/eco.odb
$(TOP_OUT)/eco.odb: $(TOP_OUT)/route.odb flow/top/eco.tcl flow/top/interface.tcl flow/extraction.tcl
	$(call layout_step,flow/top/eco.tcl,$(TOP_OUT)/eco.log)

top-final: $(TOP_OUT)/final/cmb_top.gds
$(TOP_OUT)/final/cmb_top.odb: $(TOP_OUT)/eco.odb flow/top/final.tcl flow/extraction.tcl
	$(call layout_step,flow/top/final.tcl,$(TOP_OUT)/final.log)
$(TOP_OUT)/final/cmb_top.gds: $(TOP_OUT)/final/cmb_top.odb $(PART_GDS) flow/top/gds.py
	$(KLAYOUT_PYTHON) flow/top/gds.py $(TOP_OUT)/final/cmb_top.def $(PART_GDS) $@ > $(TOP_OUT)/gds.log 2>&1 || { tail -20 $(TOP_OUT)/gds.log; exit 1; }

top-final-picture: $(TOP_OUT)/final/cmb_top.png
$(TOP_OUT)/final/cmb_top.png: $(TOP_OUT)/final/cmb_top.odb flow/top/picture.tcl
	PICTURE_DEF=$(TOP_OUT)/final/cmb_top.def PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/picture.tcl \
	  > $(TOP_OUT)/picture.log 2>&1 || { tail -20 $(TOP_OUT)/picture.log; exit 1; }

# hand-off views of both revisions of the top, one corner per session, each written beside its log and copied
# into the hand-off by the Makefile
HANDOFF_OUT := build/handoff
HANDOFF_VIEWS := build/handoff_check/views
TOP_HANDOFF := $(HANDOFF_OUT)/cmb_top
ECO_OUT ?= build/cmb_top_eco
ECO_HANDOFF := $(HANDOFF_OUT)/cmb_top_eco
TOP_VIEW_SCRIPTS := flow/top/views.tcl flow/view_constraints.tcl flow/extraction.tcl $(TOP_SDC)

# $(call top_views,DATABASE_FOLDER,CORNER,FOLDER)
top_views = mkdir -p $(3) && VIEW_CORNER=$(2) VIEW_LIBS="$(call corner_libs,$(2))" TOP_OUT=$(1) HANDOFF_OUT=$(3) \
  $(call layout_step,flow/top/views.tcl,$(3)/views_$(2).log)

$(HANDOFF_VIEWS)/cmb_top/cmb_top_%.lib: $(TOP_OUT)/final/cmb_top.odb $(VIEW_OUT)/cmb_part_%.lib $(TOP_VIEW_SCRIPTS)
	$(call top_views,$(TOP_OUT),$*,$(@D))

# the ECO revision's database is written with its GDS by the ECO's own final stage
$(HANDOFF_VIEWS)/cmb_top_eco/cmb_top_%.lib: $(ECO_OUT)/final/cmb_top.gds $(VIEW_OUT)/cmb_part_%.lib $(TOP_VIEW_SCRIPTS)
	$(call top_views,$(ECO_OUT),$*,$(@D))

$(HANDOFF_VIEWS)/%/cmb_top.lef: $(HANDOFF_VIEWS)/%/cmb_top_SS.lib ;
