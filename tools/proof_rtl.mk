# Equivalence of the modules that release 1.1 changed with their release 1.0 versions

PROOF_RELEASE ?= a1d083c
PROOF_RTL_OUT ?= $(BUILD)/proof-rtl
PROOF_FIFO_FILES := rtl/pipit_pkg.sv rtl/pipit_clock_gate.sv rtl/pipit_sync.sv rtl/pipit_gray_fifo.sv
PROOF_RESETS := rst_block_core_n rst_block_link_n

.PHONY: proof-power-rtl proof-power-rtl-fault

# Prove the input and output units, which hold both FIFOs, the word gates and the entry gates
proof-power-rtl:
	PROOF_RESETS="$(PROOF_RESETS)" PROOF_CLOCKS="clk_link_root clk_core" \
	    tools/proof_rtl.sh pipit_input $(PROOF_RELEASE) $(PROOF_RTL_OUT)/input $(PROOF_FIFO_FILES) rtl/pipit_input.sv
	PROOF_RESETS="$(PROOF_RESETS)" PROOF_CLOCKS="clk_core clk_link_root clk_serial" \
	    tools/proof_rtl.sh pipit_output $(PROOF_RELEASE) $(PROOF_RTL_OUT)/output $(PROOF_FIFO_FILES) rtl/pipit_output.sv

# Prove the decision unit's gated event register through the output unit, its only reader
PROOF_QUEUE_KEEP := pipit_pkg.sv pipit_clock_gate.sv pipit_sync.sv pipit_gray_fifo.sv pipit_output.sv decision_queue.sv
PROOF_QUEUE_RESETS := rst_n rst_block_core_n rst_block_link_n
proof-power-rtl: proof-decision
.PHONY: proof-decision
proof-decision:
	PROOF_KEEP="$(PROOF_QUEUE_KEEP)" PROOF_RESETS="$(PROOF_QUEUE_RESETS)" PROOF_CLOCKS="clk_core clk_link_root clk_serial" \
	    tools/proof_rtl.sh decision_queue $(PROOF_RELEASE) $(PROOF_RTL_OUT)/decision $(PROOF_FIFO_FILES) \
	    rtl/pipit_output.sv rtl/pipit_decision.sv tests/cases/power_rtl/decision_queue.sv

# Lane 1's entries written at lane 0's tail must be found unequal, not left undecided
proof-power-rtl-fault:
	@rm -rf $(PROOF_RTL_OUT)/fault-src
	@mkdir -p $(PROOF_RTL_OUT)/fault-src/rtl
	cp rtl/pipit_output.sv $(PROOF_RTL_OUT)/fault-src/rtl/
	patch -s -d $(PROOF_RTL_OUT)/fault-src -p1 < tests/cases/power_rtl/entry_wrong_tail.patch
	@status=0; \
	PROOF_RESETS="$(PROOF_RESETS)" PROOF_CLOCKS="clk_core clk_link_root clk_serial" \
	    tools/proof_rtl.sh pipit_output $(PROOF_RELEASE) $(PROOF_RTL_OUT)/fault $(PROOF_FIFO_FILES) \
	    $(PROOF_RTL_OUT)/fault-src/rtl/pipit_output.sv || status=$$?; \
	if [ $$status -eq 1 ]; then echo "proof-power-rtl-fault: the wrong tail was found unequal, as it must"; \
	else echo "proof-power-rtl-fault: FAIL the proof ended with $$status, not 1"; exit 1; fi
	cp rtl/pipit_decision.sv $(PROOF_RTL_OUT)/fault-src/rtl/
	patch -s -d $(PROOF_RTL_OUT)/fault-src -p1 < tests/cases/power_rtl/event_load_without_split.patch
	@status=0; \
	PROOF_KEEP="$(PROOF_QUEUE_KEEP)" PROOF_RESETS="$(PROOF_QUEUE_RESETS)" PROOF_CLOCKS="clk_core clk_link_root clk_serial" \
	    tools/proof_rtl.sh decision_queue $(PROOF_RELEASE) $(PROOF_RTL_OUT)/decision-fault $(PROOF_FIFO_FILES) \
	    rtl/pipit_output.sv $(PROOF_RTL_OUT)/fault-src/rtl/pipit_decision.sv tests/cases/power_rtl/decision_queue.sv \
	    || status=$$?; \
	if [ $$status -eq 1 ]; then echo "proof-power-rtl-fault: the event register without splits was found unequal"; \
	else echo "proof-power-rtl-fault: FAIL the decision proof ended with $$status, not 1"; exit 1; fi
