# Equivalence of sign-off's surviving control mutants with the design, by the equivalence tool
#
# Sign-off's mutant check leaves mutants 100 and 107 of the control draw undecided. Each is written here as a patch of
# its module's source (tests/cases/mutants), and the patched module is compared with the committed one from reset,
# registers free and clock gates taken as load enables. Exit 0 proves the mutant changes no output of its module; any
# other exit fails the target. Each has a twin with a change that does show at the module's outputs, which must be
# found unequal (exit 1): proof-mutants-fault.
# Mutant 99 (lane 1's sweep flag stuck at 0) changes the lane's busy output and the SRAMs' clock and data-input pins
# while idle, so it has no module-level proof; doc/checks.rst gives its reading.

PROOF_MUTANTS_OUT ?= $(BUILD)/proof-mutants
PROOF_MUTANTS_REF ?= HEAD
mutant_output_files := rtl/pipit_pkg.sv rtl/pipit_clock_gate.sv rtl/pipit_sync.sv rtl/pipit_gray_fifo.sv rtl/pipit_output.sv
mutant_regs_files := rtl/pipit_pkg.sv rtl/pipit_sync.sv rtl/pipit_regs.sv

.PHONY: proof-mutants proof-mutants-fault

# Prove one patched module against the reference: name, module, patch, files, clocks, resets, the exit it must give
define prove_mutant
	@rm -rf $(PROOF_MUTANTS_OUT)/$(1)-src
	@mkdir -p $(PROOF_MUTANTS_OUT)/$(1)-src/rtl
	cp $(4) $(PROOF_MUTANTS_OUT)/$(1)-src/rtl/
	patch -s -d $(PROOF_MUTANTS_OUT)/$(1)-src -p1 < tests/cases/mutants/$(3).patch
	@status=0; \
	PROOF_RESETS="$(6)" PROOF_CLOCKS="$(5)" tools/proof_rtl.sh $(2) $(PROOF_MUTANTS_REF) $(PROOF_MUTANTS_OUT)/$(1) \
	    $(addprefix $(PROOF_MUTANTS_OUT)/$(1)-src/,$(4)) > $(PROOF_MUTANTS_OUT)/$(1).log 2>&1 || status=$$?; \
	tail -3 $(PROOF_MUTANTS_OUT)/$(1).log; \
	if [ $$status -eq $(7) ]; then echo "proof-mutants: $(1) ended with $$status, as it must"; \
	else echo "proof-mutants: FAIL $(1) ended with $$status, not $(7)"; exit 1; fi
endef

proof-mutants:
	@mkdir -p $(PROOF_MUTANTS_OUT)
	$(call prove_mutant,m107,pipit_output,m107_drops_gate_open,$(mutant_output_files),clk_core clk_link_root clk_serial,rst_block_core_n rst_block_link_n,0)
	$(call prove_mutant,m100,pipit_regs,m100_bist_request_idle_drain,$(mutant_regs_files),clk_core clk_regs,rst_core_n,0)

proof-mutants-fault:
	@mkdir -p $(PROOF_MUTANTS_OUT)
	$(call prove_mutant,m107-fault,pipit_output,fault_drops_gate_lane0_shut,$(mutant_output_files),clk_core clk_link_root clk_serial,rst_block_core_n rst_block_link_n,1)
	$(call prove_mutant,m100-fault,pipit_regs,fault_bist_request_in_drain,$(mutant_regs_files),clk_core clk_regs,rst_core_n,1)
