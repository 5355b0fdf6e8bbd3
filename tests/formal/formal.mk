# comparison of the merge with the loser tree of the 850 MHz grade
FORMAL_OUT := build/formal
FORMAL_SRC := $(FORMAL_OUT)/src
FORMAL_TIE := $(FORMAL_OUT)/tie
MERGE_TREE_COMMIT := f2b45bb
MERGE_RTL_DIR := rtl/top
MERGE_PROOF := tests/formal/merge_proof.sby

.PHONY: merge-proof merge-proof-cases merge-proof-sources

# The loser tree is taken from history under a module name of its own and never enters rtl/. The copies carry
# their assertions in the reader's form, and the key store loads its entries from clk with the write as enable.
merge-proof-sources:
	rm -rf $(FORMAL_SRC) && mkdir -p $(FORMAL_SRC)
	cp rtl/cmb_pkg.sv $(FORMAL_SRC)/
	git show $(MERGE_TREE_COMMIT):rtl/top/cmb_merge.sv | sed -f tests/formal/assertions.sed \
	  | sed 's/^module cmb_merge$$/module cmb_merge_tree/' > $(FORMAL_SRC)/cmb_merge_tree.sv
	grep -q '^module cmb_merge_tree$$' $(FORMAL_SRC)/cmb_merge_tree.sv
	sed -f tests/formal/key_store_enable.sed -f tests/formal/assertions.sed rtl/top/cmb_key_store.sv \
	  > $(FORMAL_SRC)/cmb_key_store.sv
	grep -q 'if (write && write_pointer' $(FORMAL_SRC)/cmb_key_store.sv
	! grep -q -e 'entry_clk)' -e 'cmb_clock_gate' $(FORMAL_SRC)/cmb_key_store.sv
	sed -f tests/formal/assertions.sed $(MERGE_RTL_DIR)/cmb_merge.sv > $(FORMAL_SRC)/cmb_merge.sv
	cp $(MERGE_RTL_DIR)/cmb_merge_compare.sv $(FORMAL_SRC)/
	! grep -q -e '|->' -e '|=>' -e '$$onehot' $(FORMAL_SRC)/*.sv

# induction tasks, run side by side on MERGE_PROOF_JOBS processes
MERGE_INDUCTION := step_reset step_streams step_leaves step_losers step_pairs_0 step_pairs_1 step_pairs_2 \
  step_pairs_3 step_pairs_4 step_pairs_5 step_pairs_6 implied_outputs implied_rtl
MERGE_PROOF_JOBS := 3

# The cover must first reach two pass ends with a mask change between them. Every task of the induction must then
# end with PASS in its status, and a task that fails, times out, stays undecided or leaves no status fails the target.
merge-proof: merge-proof-sources
	sby -f -d $(FORMAL_OUT)/reach $(MERGE_PROOF) reach > $(FORMAL_OUT)/reach.log 2>&1; \
	  grep -e 'summary' -e 'DONE' $(FORMAL_OUT)/reach.log; \
	  grep -q '^PASS' $(FORMAL_OUT)/reach/status
	rm -rf $(FORMAL_OUT)/induction*
	sby -f -j $(MERGE_PROOF_JOBS) --prefix $(FORMAL_OUT)/induction $(MERGE_PROOF) $(MERGE_INDUCTION) \
	  > $(FORMAL_OUT)/induction.log 2>&1; \
	  grep -e 'Elapsed clock' -e 'DONE' $(FORMAL_OUT)/induction.log; \
	  for task in $(MERGE_INDUCTION); do grep -q '^PASS' $(FORMAL_OUT)/induction_$$task/status || exit 1; done

# A merge that gives a tie to the higher expert must fail the comparison with a counterexample, and the induction
# step of every pairs task must fail on it. Every line of the case must apply, so the count of changed lines is
# checked.
MERGE_TIE_STEPS := tie_pairs_0 tie_pairs_1 tie_pairs_2 tie_pairs_3 tie_pairs_4 tie_pairs_5 tie_pairs_6

merge-proof-cases: merge-proof-sources
	rm -rf $(FORMAL_TIE) && mkdir -p $(FORMAL_TIE)
	sed -f tests/cases/merge_tie_higher_expert.sed $(MERGE_RTL_DIR)/cmb_merge.sv > $(FORMAL_TIE)/tie.sv
	test $$(diff $(MERGE_RTL_DIR)/cmb_merge.sv $(FORMAL_TIE)/tie.sv | grep -c '^>') -eq 12
	sed -f tests/formal/assertions.sed $(FORMAL_TIE)/tie.sv > $(FORMAL_TIE)/cmb_merge.sv
	sby -f -d $(FORMAL_TIE)/run $(MERGE_PROOF) tie > $(FORMAL_TIE)/run.log 2>&1; \
	  grep -e 'summary' -e 'DONE' $(FORMAL_TIE)/run.log; \
	  grep -q '^FAIL' $(FORMAL_TIE)/run/status && ls $(FORMAL_TIE)/run/engine_0/trace.vcd
	sby -f -j $(MERGE_PROOF_JOBS) --prefix $(FORMAL_TIE)/induction $(MERGE_PROOF) $(MERGE_TIE_STEPS) \
	  > $(FORMAL_TIE)/induction.log 2>&1; \
	  grep -e 'failed in' -e 'DONE' $(FORMAL_TIE)/induction.log; \
	  for task in $(MERGE_TIE_STEPS); do grep -q '^UNKNOWN' $(FORMAL_TIE)/induction_$$task/status \
	    && test -f $(FORMAL_TIE)/induction_$$task/engine_0/trace_induct.vcd || exit 1; done
