# ECO revision: the RTL patch on a copy of rtl/, the gate-level patch of the base's routed top and its proof
include tools/eco.mk

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_DIR := $(ECO_SRC)/rtl
ECO_RTL_STAMP := $(ECO_RTL_DIR)/.patched
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))
BASE_RTL_FILES := $(shell find rtl -type f)

.PHONY: eco-rtl eco-patch eco-netlist eco-proof eco-proof-cases

# The copy is made anew whenever the patch or any file of rtl/ changes, and a patch that does not apply stops here.
eco-rtl: $(ECO_RTL_STAMP)
$(ECO_RTL_STAMP): eco/rtl.patch $(BASE_RTL_FILES)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_RTL_DIR)
	patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch -r - < eco/rtl.patch
	touch $@

$(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(BASE_RTL_FILES)): $(ECO_RTL_STAMP) ;

# The gate-level patch is a module of its own whose ports join the base top's kept nets and register pins, as
# eco/connections.tsv lists them. Its cells are counted in the synthesis report.
ECO_FINAL ?= $(TOP_OUT)/final
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_PATCH := $(ECO_PATCH_DIR)/cmb_eco_patch.v
ECO_NETLIST := $(ECO_BUILD)/netlist/cmb_top.v

# the layout stage places this patch unless told otherwise
ECO_PATCH_NETLIST ?= $(ECO_PATCH)

$(ECO_PATCH) $(ECO_NETLIST) eco-proof eco-proof-cases: THREADS = 4

# The patch is built from the spares' types alone, with the scan flop's plain twin and the tie cell whose output
# the mapping takes for the spares' own tie nets. Every other cell of the libraries is barred.
SPARE_TYPES := $(shell sed -n 's/^set spare_types {\(.*\)}$$/\1/p' flow/top/settings.tcl)
ECO_PATCH_TYPES = $(filter-out SDFH%,$(SPARE_TYPES)) $(patsubst SDFH%,DFFHQN%,$(filter SDFH%,$(SPARE_TYPES))) TIELOx1_ASAP7_75t_SL
LIBRARY_CELLS = $(sort $(shell for file in $(LIBS_SS); do zcat -f $$file | sed -n "s/^ *cell *[^a-z_ ] *\([A-Za-z0-9_]*\).*/\1/p"; done))
ECO_PATCH_DONT_USE = $(filter-out $(ECO_PATCH_TYPES),$(LIBRARY_CELLS))

eco-patch: $(ECO_PATCH)
$(ECO_PATCH): eco/cmb_eco_patch.sv tools/eco.mk flow/top/settings.tcl
	@test -n "$(SPARE_TYPES)" || { echo "flow/top/settings.tcl names no spare types"; exit 1; }
	mkdir -p $(@D)
	$(call eco_patch_synthesis,eco/cmb_eco_patch.sv,$(@D))
	grep -E '^ +[0-9]+ +[0-9.]+ +cells' $(@D)/cells.txt

# the table is written from the kept nets and register names of a base top, and only when asked
ECO_CONNECTION_LIBS = $(foreach lib,$(LIBS_SS) $(MACRO_LIB_TT) $(PART_VIEW_SS),--lib $(lib))

.PHONY: eco-connections eco-connections-cases
eco-connections: $(ECO_FINAL)/cmb_top.v
	python3 eco/connections.py $< $(ECO_CONNECTION_LIBS) -o eco/connections.tsv

# A top with two registers named u_merge.state[4] must stop the generator rather than let it pick one, and so
# must a kept pass_end that holds the complement of the pass end.
eco-connections-cases: $(ECO_FINAL)/cmb_top.v
	mkdir -p $(ECO_BUILD)/cases
	sed -f tests/cases/eco_connections_twin_register.sed $< > $(ECO_BUILD)/cases/twin_register.v
	! cmp -s $< $(ECO_BUILD)/cases/twin_register.v
	! python3 eco/connections.py $(ECO_BUILD)/cases/twin_register.v $(ECO_CONNECTION_LIBS) \
	  -o $(ECO_BUILD)/cases/twin_register.tsv > $(ECO_BUILD)/cases/twin_register.log 2>&1
	grep -m1 '2 registers are named u_merge.state\[4\]' $(ECO_BUILD)/cases/twin_register.log
	sed -f tests/cases/eco_connections_inverted_pass_end.sed $< > $(ECO_BUILD)/cases/inverted_pass_end.v
	test $$(grep -c case_inverter $(ECO_BUILD)/cases/inverted_pass_end.v) -eq 1
	! python3 eco/connections.py $(ECO_BUILD)/cases/inverted_pass_end.v $(ECO_CONNECTION_LIBS) \
	  -o $(ECO_BUILD)/cases/inverted_pass_end.tsv > $(ECO_BUILD)/cases/inverted_pass_end.log 2>&1
	grep -m1 'holds the complement of the pass end' $(ECO_BUILD)/cases/inverted_pass_end.log

eco-netlist: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_FINAL)/cmb_top.v $(ECO_PATCH) eco/connections.tsv eco/patch_netlist.py
	mkdir -p $(@D)
	python3 eco/patch_netlist.py --netlist $< --patch $(ECO_PATCH) --connections eco/connections.tsv -o $@

# The proof reads the stages of the patched RTL's synthesis, which top-eco-synth writes. Its folder is named
# through the real path of build/, which exists before the recipe runs.
ECO_STAGES = $(ECO_OUT)/synth/stages
ECO_PROOF_DIR = $(realpath build)/$(patsubst build/%,%,$(ECO_BUILD))

eco-proof: $(ECO_NETLIST) $(ECO_RTL_STAMP) top-eco-synth
	$(call eco_equivalence,$(ECO_PROOF_DIR)/proof,$(ECO_NETLIST),$(ECO_TOP_RTL),0,$(ECO_STAGES))

# $(call eco_proof_case,NAME): the table changed by tests/cases/eco_NAME.sed must be found different, not merely
# left unproved
define eco_proof_case
	sed -f tests/cases/eco_$(1).sed eco/connections.tsv > $(ECO_BUILD)/cases/$(1).tsv
	! cmp -s eco/connections.tsv $(ECO_BUILD)/cases/$(1).tsv
	python3 eco/patch_netlist.py --netlist $(ECO_FINAL)/cmb_top.v --patch $(ECO_PATCH) \
	  --connections $(ECO_BUILD)/cases/$(1).tsv -o $(ECO_BUILD)/cases/$(1).v
	$(call eco_equivalence,$(ECO_PROOF_DIR)/cases/$(1),$(ECO_BUILD)/cases/$(1).v,$(ECO_TOP_RTL),1,$(ECO_STAGES))
endef

# The swapped read-data bits show at an ID read a few cycles after the resets. A pass end whose ready_n input is
# tied low ends a pass while sum_ready is low, which needs a mask, rows and a throttle to show. The check has found
# no answer on it within its budget, so the target fails there after about 40 minutes, a listed miss of the check.
eco-proof-cases: $(ECO_NETLIST) $(ECO_RTL_STAMP) top-eco-synth
	mkdir -p $(ECO_BUILD)/cases
	$(call eco_proof_case,swapped_read_data)
	$(call eco_proof_case,pass_end_without_ready)

# The metal-only patch joins nets of the base netlist by name, so every one of them must be found there.
BASE_NETS_CASES = $(TOP_OUT)/base_nets_cases

.PHONY: eco-base-nets eco-base-nets-cases
eco-base-nets: $(TOP_NETLIST)
	python3 eco/base_nets.py $(TOP_NETLIST) $(ECO_CONNECTION_LIBS) > $(TOP_OUT)/base_nets.log 2>&1; status=$$?; \
	  tail -1 $(TOP_OUT)/base_nets.log; grep '^missing\|drivers and' $(TOP_OUT)/base_nets.log; test $$status -eq 0

# A copy of the netlist with one of those nets renamed must fail the check, by naming the net it misses.
eco-base-nets-cases: $(TOP_NETLIST)
	mkdir -p $(BASE_NETS_CASES)
	sed -f tests/cases/eco_base_nets_missing.sed $(TOP_NETLIST) > $(BASE_NETS_CASES)/missing.v
	! cmp -s $(TOP_NETLIST) $(BASE_NETS_CASES)/missing.v
	! python3 eco/base_nets.py $(BASE_NETS_CASES)/missing.v $(ECO_CONNECTION_LIBS) > $(BASE_NETS_CASES)/missing.log 2>&1
	grep -m1 '^missing net u_merge.go$$' $(BASE_NETS_CASES)/missing.log
