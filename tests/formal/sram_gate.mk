# comparison of the gated register-file wrapper with the plain one
SRAM_FORMAL_OUT := build/formal_sram
SRAM_FORMAL_SRC := $(SRAM_FORMAL_OUT)/src
SRAM_PLAIN_COMMIT := 0bbc6d8
SRAM_PROOF := tests/formal/sram_gate.sby

.PHONY: sram-gate-proof sram-gate-proof-sources

# The plain wrapper, which clocks both ports from clk, is taken from history under a module name of its own and
# never enters rtl/.
sram-gate-proof-sources:
	rm -rf $(SRAM_FORMAL_SRC) && mkdir -p $(SRAM_FORMAL_SRC)
	git show $(SRAM_PLAIN_COMMIT):rtl/cmb_sram_128x64.sv \
	  | sed 's/^module cmb_sram_128x64 (/module cmb_sram_128x64_plain (/' > $(SRAM_FORMAL_SRC)/cmb_sram_128x64_plain.sv
	grep -q '^module cmb_sram_128x64_plain ($$' $(SRAM_FORMAL_SRC)/cmb_sram_128x64_plain.sv
	! grep -q -e 'cmb_clock_gate' -e 'scan_en' $(SRAM_FORMAL_SRC)/cmb_sram_128x64_plain.sv

# Only a PASS in sby's status passes. A run that fails, times out or stays undecided fails the target.
sram-gate-proof: sram-gate-proof-sources
	sby -f -d $(SRAM_FORMAL_OUT)/prove $(SRAM_PROOF) prove > $(SRAM_FORMAL_OUT)/prove.log 2>&1; \
	  grep -e 'summary' -e 'DONE' $(SRAM_FORMAL_OUT)/prove.log; \
	  grep -q '^PASS' $(SRAM_FORMAL_OUT)/prove/status
