# comparison of the gated register-file wrapper with the plain one
SRAM_FORMAL_OUT := build/formal_sram
SRAM_FORMAL_SRC := $(SRAM_FORMAL_OUT)/src
SRAM_READ_BY_WRITE := $(SRAM_FORMAL_OUT)/read_by_write
SRAM_PLAIN_COMMIT := 0bbc6d8
SRAM_PROOF := tests/formal/sram_gate.sby

.PHONY: sram-gate-proof sram-gate-proof-cases sram-gate-proof-sources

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

# A wrapper whose read clock is gated by the write enable must fail the comparison with a counterexample. The case
# changes exactly one line, which is checked.
sram-gate-proof-cases: sram-gate-proof-sources
	rm -rf $(SRAM_READ_BY_WRITE) && mkdir -p $(SRAM_READ_BY_WRITE)
	sed -f tests/cases/sram_gate_read_by_write.sed rtl/cmb_sram_128x64.sv > $(SRAM_READ_BY_WRITE)/cmb_sram_128x64.sv
	test $$(diff rtl/cmb_sram_128x64.sv $(SRAM_READ_BY_WRITE)/cmb_sram_128x64.sv | grep -c '^>') -eq 1
	sby -f -d $(SRAM_READ_BY_WRITE)/run $(SRAM_PROOF) read_by_write > $(SRAM_READ_BY_WRITE)/run.log 2>&1; \
	  grep -e 'summary' -e 'DONE' $(SRAM_READ_BY_WRITE)/run.log; \
	  grep -q '^FAIL' $(SRAM_READ_BY_WRITE)/run/status && ls $(SRAM_READ_BY_WRITE)/run/engine_0/trace.vcd
