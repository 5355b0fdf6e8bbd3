THREADS ?= 4

SYNTHESIS = gatesyn
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
EQUIVALENCE = eqcheck
SIMULATOR = poppy

# $(call synthesize,SCRIPT,FOLDER)
synthesize = $(SYNTHESIS) $(1) $(2) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }; \
  grep -E 'FLOW-04[0-9]' $(2)/synth.log

# $(call layout_step,SCRIPT,LOG)
layout_step = $(LAYOUT) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }

# $(call equivalence_reference,TOP,FILES,FOLDER,REMOVED_PORTS)
equivalence_reference = $(SYNTHESIS) ref --top $(1) --lib $(MACRO_LIB_TT) --threads $(THREADS) \
  $(foreach port,$(4),--remove-port $(port)) --findings $(3)/findings.txt -o $(3)/ref.v $(2)

# $(call equivalence_check,FOLDER) runs in FOLDER, whose job file names its inputs one folder below
equivalence_check = cd $(1) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; status=$$?; \
  tail -5 check.log; exit $$status
