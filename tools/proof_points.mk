# Proof of the accumulators and correlators in the final layout netlist

PROOF_POINTS_OUT ?= $(BUILD)/proofs/points
SIGNOFF_POINTS ?= $(BUILD)/signoff/pipit/rtl/points.txt
ACCUMULATOR_GOLDEN := rtl/pipit_pkg.sv rtl/pipit_accumulator.sv tests/cases/accumulator/accumulator_lanes.sv
CORRELATOR_GOLDEN := rtl/pipit_pkg.sv rtl/pipit_correlator.sv tests/cases/correlator/correlator_lanes.sv
# Each flipped register needs a gate with a complement just before its data pin, which a new layout may take away.
ACCUMULATOR_FLIP := u_core.u_lane1.u_accumulator.weighted_sample_q[10]$$_DFF_P_
CORRELATOR_FLIP := u_core.u_lane1.u_correlator.previous_score_q[4][11]$$_DFF_P_

.PHONY: proof-points proof-accumulator proof-correlator proof-points-fault proof-accumulator-fault proof-correlator-fault

# Prove one unit of both lanes, given the unit and the golden's sources
prove_unit = mkdir -p $(PROOF_POINTS_OUT); \
	tools/proof_points.sh $(1) $(RESULTS)/10_final.v $(PROOF_POINTS_OUT)/$(1) $(2) 2>&1 | tee $(PROOF_POINTS_OUT)/$(1).log

# Count sign-off's open points in the proved registers
cover_points = $(PYTHON) scripts/points_covered.py $(SIGNOFF_POINTS) --netlist $(RESULTS)/10_final.v \
	--proved $(PROOF_POINTS_OUT)/accumulator/proved.txt --proved $(PROOF_POINTS_OUT)/correlator/proved.txt \
	2>&1 | tee $(PROOF_POINTS_OUT)/points.log

# The units run one after the other, since each proof takes four threads.
proof-points:
	$(call prove_unit,accumulator,$(ACCUMULATOR_GOLDEN))
	$(call prove_unit,correlator,$(CORRELATOR_GOLDEN))
	$(cover_points)

proof-accumulator:
	$(call prove_unit,accumulator,$(ACCUMULATOR_GOLDEN))

proof-correlator:
	$(call prove_unit,correlator,$(CORRELATOR_GOLDEN))

# Bad inputs, each of which must end in "not equivalent" (exit 1) and not in "no answer"
# A golden is patched, or the netlist has its first gate before one register's data pin swapped.
unit_verdict = status=0; tools/proof_points.sh $(1) > $(PROOF_POINTS_OUT)/$(2).log 2>&1 || status=$$?; \
	grep 'swapping\|verdict' $(PROOF_POINTS_OUT)/$(2).log; \
	if [ $$status -eq 1 ] && grep -q 'NOT-EQUIVALENT (exit 1)' $(PROOF_POINTS_OUT)/$(2).log; \
	then echo "proof-points-fault: $(2) was caught"; \
	else echo "proof-points-fault: FAIL $(2) ended with $$status, not with exit 1"; exit 1; fi

define accumulator_faults
	@mkdir -p $(PROOF_POINTS_OUT)
	patch -s -o $$(realpath -m $(PROOF_POINTS_OUT))/pipit_accumulator_signed_count.sv rtl/pipit_accumulator.sv \
	    tests/cases/accumulator/signed_count.patch
	@$(call unit_verdict,accumulator $(RESULTS)/10_final.v $(PROOF_POINTS_OUT)/signed_count rtl/pipit_pkg.sv \
	    $(PROOF_POINTS_OUT)/pipit_accumulator_signed_count.sv tests/cases/accumulator/accumulator_lanes.sv,signed_count)
	@export FLIP_REGISTER='$(ACCUMULATOR_FLIP)'; \
	    $(call unit_verdict,accumulator $(RESULTS)/10_final.v $(PROOF_POINTS_OUT)/accumulator_swapped_gate \
	    $(ACCUMULATOR_GOLDEN),accumulator_swapped_gate)
endef

define correlator_faults
	@mkdir -p $(PROOF_POINTS_OUT)
	patch -s -o $$(realpath -m $(PROOF_POINTS_OUT))/correlator_lanes_gain_order.sv tests/cases/correlator/correlator_lanes.sv \
	    tests/cases/correlator/gain_order.patch
	@$(call unit_verdict,correlator $(RESULTS)/10_final.v $(PROOF_POINTS_OUT)/gain_order rtl/pipit_pkg.sv \
	    rtl/pipit_correlator.sv $(PROOF_POINTS_OUT)/correlator_lanes_gain_order.sv,gain_order)
	@export FLIP_REGISTER='$(CORRELATOR_FLIP)'; \
	    $(call unit_verdict,correlator $(RESULTS)/10_final.v $(PROOF_POINTS_OUT)/correlator_swapped_gate \
	    $(CORRELATOR_GOLDEN),correlator_swapped_gate)
endef

# A point list with one register that no proof covers must be refused, with the others counted, and so must a
# point list older than the netlist
define points_fault
	@mkdir -p $(PROOF_POINTS_OUT)
	@status=0; $(PYTHON) scripts/points_covered.py tests/cases/points/one_unproved.txt \
	    --proved tests/cases/points/proved_registers.txt > $(PROOF_POINTS_OUT)/one_unproved.log 2>&1 || status=$$?; \
	grep 'of 3\|not proved' $(PROOF_POINTS_OUT)/one_unproved.log; \
	if [ $$status -eq 1 ] && grep -q '^points_covered: 2 of 3 points fall inside' $(PROOF_POINTS_OUT)/one_unproved.log \
	    && grep -q '^points_covered: not proved u_core.u_lane0.u_window.window\[3\]$$' $(PROOF_POINTS_OUT)/one_unproved.log; \
	then echo "proof-points-fault: one_unproved was caught"; \
	else echo "proof-points-fault: FAIL one_unproved ended with $$status, not with exit 1 and the window register"; \
	    exit 1; fi
	@cp tests/cases/points/one_unproved.txt $(PROOF_POINTS_OUT)/stale_points.txt
	@touch -d 2000-01-01 $(PROOF_POINTS_OUT)/stale_points.txt
	@status=0; $(PYTHON) scripts/points_covered.py $(PROOF_POINTS_OUT)/stale_points.txt \
	    --netlist tests/cases/points/proved_registers.txt --proved tests/cases/points/proved_registers.txt \
	    > $(PROOF_POINTS_OUT)/stale_points.log 2>&1 || status=$$?; \
	cat $(PROOF_POINTS_OUT)/stale_points.log; \
	if [ $$status -eq 1 ] && grep -q 'stale_points.txt is older than' $(PROOF_POINTS_OUT)/stale_points.log; \
	then echo "proof-points-fault: stale_points was caught"; \
	else echo "proof-points-fault: FAIL stale_points ended with $$status, not with exit 1 for its age"; exit 1; fi
endef

proof-points-fault:
	$(points_fault)
	$(accumulator_faults)
	$(correlator_faults)

proof-accumulator-fault:
	$(accumulator_faults)

proof-correlator-fault:
	$(correlator_faults)
