# Release 1.4's decision unit proved against release 1.3's

METAL_PROOF := $(BUILD)/metal/proof
METAL_PROOF_SOURCE := $(METAL_PROOF)/src
METAL_PROOF_TIMEOUT := 170

# Rename each release's decision unit and clock gate so that both can be read together
metal_proof_rename = sed -e 's/\<pipit_decision\>/pipit_decision_$(1)/g' \
    -e 's/\<pipit_clock_gate\>/pipit_clock_gate_$(1)/g' $(2) > $(METAL_PROOF_SOURCE)/$(notdir $(basename $(2)))_$(1).sv \
    && grep -q '^module pipit_[a-z_]*_$(1)\>' $(METAL_PROOF_SOURCE)/$(notdir $(basename $(2)))_$(1).sv \
    || { echo "metal-proof: renaming $(2) failed"; exit 1; }

# Run one task of the proof and keep its log, leaving the exit status in status
metal_proof_run = sed -e 's|@PROOF@|$(CURDIR)/metal/proof|g' -e 's|@SOURCE@|$(CURDIR)/$(METAL_PROOF_SOURCE)|g' \
    metal/proof/decision_pair.sby > $(METAL_PROOF)/decision_pair.sby; \
    echo "metal-proof: running the $(1) task, at most $(METAL_PROOF_TIMEOUT) s"; \
    status=0; timeout $(METAL_PROOF_TIMEOUT) sby -f -d $(CURDIR)/$(METAL_PROOF)/$(1) $(METAL_PROOF)/decision_pair.sby $(1) \
        > $(METAL_PROOF)/$(1).log 2>&1 || status=$$?; \
    grep -E 'summary|Assert failed|failed assertion|ERROR' $(METAL_PROOF)/$(1).log | sed 's/^/  /'

.PHONY: metal-proof metal-proof-fault metal-proof-sources

metal-proof-sources: $(ECO_SRC)/.applied $(METAL_SRC)/.applied
	@rm -rf $(METAL_PROOF_SOURCE) && mkdir -p $(METAL_PROOF_SOURCE)
	@echo "metal-proof: renaming release 1.3's decision unit (build/eco) and release 1.4's (build/metal)"
	@cmp $(ECO_SRC)/rtl/pipit_pkg.sv $(METAL_SRC)/rtl/pipit_pkg.sv
	@cp $(ECO_SRC)/rtl/pipit_pkg.sv $(METAL_PROOF_SOURCE)/
	@$(call metal_proof_rename,r13,$(ECO_SRC)/rtl/pipit_decision.sv)
	@$(call metal_proof_rename,r13,$(ECO_SRC)/rtl/pipit_clock_gate.sv)
	@$(call metal_proof_rename,r14,$(METAL_SRC)/rtl/pipit_decision.sv)
	@$(call metal_proof_rename,r14,$(METAL_SRC)/rtl/pipit_clock_gate.sv)

# Only a proof that ends in PASS passes
metal-proof: $(ECO_SRC)/.applied $(METAL_SRC)/.applied metal-proof-sources
	@$(call metal_proof_run,proof); \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(METAL_PROOF)/proof.log; then \
	    echo "metal-proof: PASS, release 1.4's decision unit keeps release 1.3's ports"; \
	else echo "metal-proof: FAIL, the proof ended with $$status (see $(METAL_PROOF)/proof.log)"; exit 1; fi

# Invert the length test in release 1.4's gate enable, which must give a counterexample on the event data
metal-proof-fault: $(ECO_SRC)/.applied $(METAL_SRC)/.applied metal-proof-sources
	@sed 's/\.enable\( *\)(event_load && long_enough)/.enable\1(event_load \&\& !long_enough)/' \
	    $(METAL_PROOF_SOURCE)/pipit_decision_r14.sv > $(METAL_PROOF_SOURCE)/pipit_decision_r14_fault.sv
	@if cmp -s $(METAL_PROOF_SOURCE)/pipit_decision_r14.sv $(METAL_PROOF_SOURCE)/pipit_decision_r14_fault.sv; then \
	    echo "metal-proof-fault: FAIL, the inverted enable was not written"; exit 1; fi
	@grep -n 'event_load && !long_enough' $(METAL_PROOF_SOURCE)/pipit_decision_r14_fault.sv
	@$(call metal_proof_run,fault); \
	if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(METAL_PROOF)/fault.log \
	    && grep -Eq '(Assert failed|failed assertion).*event_data_same' $(METAL_PROOF)/fault.log; then \
	    echo "metal-proof-fault: the inverted enable was caught by a counterexample on event_data"; \
	else echo "metal-proof-fault: FAIL, the proof ended with $$status, not a counterexample on event_data"; exit 1; fi
