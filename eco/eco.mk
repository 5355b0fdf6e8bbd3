# ECO revision: the RTL patch on a copy of rtl/, the gate-level patch of the base's routed top and its proof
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
