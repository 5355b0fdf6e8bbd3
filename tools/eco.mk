# ECO patch: synthesis of the patch module and the proof of the patched top against the patched RTL

# $(call eco_patch_synthesis,SOURCE,FOLDER) builds the patch alone with the top's cells and ECO_PATCH_DONT_USE, or the
# top's dont-use list. Ports
# that carry one net are joined by assign rather than by buffers, so that the patch adds only its logic.
eco_patch_synthesis = $(SYNTHESIS) -e "set_thread_count $(THREADS)" "read_liberty -dont_use {$(or $(ECO_PATCH_DONT_USE),$(DONT_USE))} $(LIBS_SS)" \
  "read_rtl -top cmb_eco_patch $(1)" "set_port_buffer -none" "synthesize -goal area -effort high" \
  "report_cell_usage > $(2)/cells.txt" "write_netlist $(2)/cmb_eco_patch.v" > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }; grep -E 'FLOW-04[0-9]' $(2)/synth.log

# the partitions are boxes compared at their pins, read from their timing view as in the top's synthesis
ECO_PROOF_LIBS = $(LIBS_SS) $(MACRO_LIB_TT) $(realpath $(PART_VIEW_SS))
ECO_PROOF_BUDGET ?= 3600

# $(call eco_equivalence,FOLDER,NETLIST,FILES,STATUS,STAGES): the patched top against the patched RTL, scan_en held
# at 0 and scan_out taken off both sides, from both resets. FOLDER must be a real path, not one through a link.
# STAGES are those of the patched RTL's own synthesis: the base's stages lead the search astray in the merge, and
# with them the proof ran out of its budget.
define eco_equivalence
	case "$(1)" in /*/build/*) ;; *) echo "eco_equivalence: $(1) is no folder under build/"; exit 1;; esac
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTHESIS) ref --top cmb_top $(foreach lib,$(ECO_PROOF_LIBS),--lib $(lib)) --threads $(THREADS) \
	  --remove-port scan_out --findings $(1)/inputs/findings.txt -o $(1)/inputs/ref.v $(3) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	sed -E -e '/^ *scan_out,$$/d' -e 's/^( *)output (\[[0-9]+:[0-9]+\] )?scan_out;/\1wire \2scan_out;/' $(2) > $(1)/inputs/net.v
	cp -r $(5) $(1)/inputs/stages
	printf '%s\n' "input_paths:" "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" "  - ['inputs/net.v', 'inputs/ref.v.boxes']" \
	  "verilog_design1_top: 'cmb_top'" "verilog_design2_top: 'cmb_top'" "mode: replace" "golden_x: free" \
	  "coarse_cells: true" "clock: ['clk', 'reg_clk']" "control_rule: off" "constants: {scan_en: 0}" \
	  "reset: {rst_n: 0, reg_rst_n: 0}" "reset_cycles: 4" "hints: ['inputs/stages']" \
	  "budget_wall_s: $(ECO_PROOF_BUDGET)" "threads: $(THREADS)" "report_json: 'report.json'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(ECO_PROOF_LIBS)))]" > $(1)/job.yaml
	$(call equivalence_check,$(1),$(4))
endef
