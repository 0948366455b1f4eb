# Release 1.2's ECO: proof that the patched RTL with MIN_COUNT tied to 0 equals the frozen RTL, and the latency of
# the patched RTL and of the ECO's final netlist
#
# Needs eco/eco.mk (ECO, ECO_SRC, ECO_FLOW) and tools/latency.mk, included before this file.

ECO_PROOF_OUT ?= $(ECO)/proof
ECO_TIE_PATCH := eco/proof/min_count_tied.patch
ECO_TIE_BUDGET_S ?= 1200

.PHONY: eco-proof-tied eco-proof-tied-fault

# The patched RTL, with the output of the MIN_COUNT register tied to 0 for every reader (both lanes' width-count
# comparison and the read of 0x07), must equal the frozen RTL, register by register as in the layout's equivalence
# (mode replace, registers free), with test_mode and test_scan_en held at 0. The claim covers the functional and BIST
# modes only: the patched design's scan chains are longer by design, by the six MIN_COUNT registers, and scan is not
# compared. Those six registers, which the frozen RTL lacks, are kept in the synthesized copy with nothing reading
# them; the proof fails unless eqcheck counts exactly six stores more in the copy. Only exit 0 of eqcheck passes.
eco-proof-tied: $(ECO_SRC)/.applied
	@mkdir -p $(ECO_PROOF_OUT)
	@start=$$(date +%s); status=0; \
	ECO_TIE_BUDGET_S=$(ECO_TIE_BUDGET_S) tools/eco_tie.sh $(ECO_TIE_PATCH) $(ECO_PROOF_OUT)/tied $(ECO_SRC) \
	    $(RTL_FILES) > $(ECO_PROOF_OUT)/tied.log 2>&1 || status=$$?; \
	grep '^eco_tie:\|Verdict:' $(ECO_PROOF_OUT)/tied.log; \
	echo "eco-proof-tied: $$(( $$(date +%s) - start )) s, see $(ECO_PROOF_OUT)/tied.log"; \
	if [ $$status -eq 0 ]; then echo "eco-proof-tied: PASS the tied copy equals the frozen RTL"; \
	else echo "eco-proof-tied: FAIL the proof ended with $$status, not 0"; exit 1; fi

# Bad inputs: MIN_COUNT tied to 3, so that both lanes leave out the events of count 2 and 0x07 reads 3; and tied to 3
# for the lanes alone, with 0x07 still reading 0, so that only the events differ. Each passes only where eqcheck
# finds the designs unequal: exit 1, the verdict NOT-EQUIVALENT and a difference reported. No answer (exit 2), a
# refusal or a crash (3 to 5), a stop at the wall budget (6) or a pass all fail the target. Last, the count of the
# tied register's bits must stop a proof whose candidate lost them: merge_window is kept in their place, synthesis
# drops the unread MIN_COUNT register, and the proof, though equal, must end with 5.
define eco_tie_fault
	@start=$$(date +%s); status=0; \
	ECO_TIE_BUDGET_S=$(ECO_TIE_BUDGET_S) tools/eco_tie.sh eco/proof/min_count_$(1).patch $(ECO_PROOF_OUT)/$(1) \
	    $(ECO_SRC) $(RTL_FILES) > $(ECO_PROOF_OUT)/$(1).log 2>&1 || status=$$?; \
	grep '^eco_tie:' $(ECO_PROOF_OUT)/$(1).log | cut -c1-300; \
	echo "eco-proof-tied-fault: $(1), $$(( $$(date +%s) - start )) s, see $(ECO_PROOF_OUT)/$(1).log"; \
	case $$status in \
	    0) echo "eco-proof-tied-fault: FAIL $(1) was proved equal"; exit 1 ;; \
	    1) ;; \
	    2) echo "eco-proof-tied-fault: FAIL $(1) gave no answer (exit 2)"; exit 1 ;; \
	    6) echo "eco-proof-tied-fault: FAIL $(1) was stopped at the wall budget"; exit 1 ;; \
	    *) echo "eco-proof-tied-fault: FAIL the proof of $(1) could not run (exit $$status)"; exit 1 ;; \
	esac; \
	if ! grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_PROOF_OUT)/$(1)/equiv.log; then \
	    echo "eco-proof-tied-fault: FAIL $(1) ended with exit 1 but without the verdict NOT-EQUIVALENT"; exit 1; fi; \
	if ! grep -q '^eco_tie: difference ' $(ECO_PROOF_OUT)/$(1).log; then \
	    echo "eco-proof-tied-fault: FAIL $(1) was found unequal with no difference reported"; exit 1; fi; \
	echo "eco-proof-tied-fault: $(1) was found unequal, as it must"
endef

eco-proof-tied-fault: $(ECO_SRC)/.applied
	@mkdir -p $(ECO_PROOF_OUT)
	$(call eco_tie_fault,tied_3)
	$(call eco_tie_fault,lanes_3)
	@echo "eco-proof-tied-fault: the tied copy with merge_window kept in place of MIN_COUNT, which synthesis drops"
	@status=0; ECO_TIE_REGISTER=u_core.u_regs.merge_window ECO_TIE_BITS=4 ECO_TIE_BUDGET_S=$(ECO_TIE_BUDGET_S) \
	    tools/eco_tie.sh $(ECO_TIE_PATCH) $(ECO_PROOF_OUT)/dropped $(ECO_SRC) $(RTL_FILES) \
	    > $(ECO_PROOF_OUT)/dropped.log 2>&1 || status=$$?; \
	grep '^eco_tie: \(eqcheck verdict\|stores\|FAIL\)' $(ECO_PROOF_OUT)/dropped.log | cut -c1-200; \
	if [ $$status -ne 5 ] || ! grep -q 'more stores in the tied copy' $(ECO_PROOF_OUT)/dropped.log; then \
	    echo "eco-proof-tied-fault: FAIL the count of the tied register's stores did not stop the proof"; exit 1; \
	else echo "eco-proof-tied-fault: the dropped register was caught by its count"; fi

# Latency from the input FIFO's read to the event's entry, on the patched RTL and bench and on the ECO's final
# netlist: the rules of tools/latency.mk, called with the ECO's files and folders. The monitor there passes any
# latency up to its bound of 14 core cycles; here every run must also have measured events, all of them exactly
# ECO_LATENCY_CYCLES after their read (doc/interface.rst, "Minimum pulse length"). The bench runs its workloads with
# MIN_COUNT at its reset value 0.
ECO_LATENCY_OUT ?= $(ECO)/latency
ECO_LATENCY_FAULT_OUT ?= $(ECO)/latency-fault
ECO_LATENCY_NETLIST ?= $(ECO_FLOW)/10_final.v
ECO_LATENCY_CYCLES := 9
ECO_TB_FILES = $(addprefix $(ECO_SRC)/,$(TB_FILES))
eco_latency_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LATENCY_OUT=$(1) \
    LATENCY_NETLIST=$(ECO_LATENCY_NETLIST) RTL_FILES="$(2)" TB_FILES="$(ECO_TB_FILES)"

# Check the rows of a latency table: the file, the number of runs it must hold
eco_latency_rows = awk -v cycles=$(ECO_LATENCY_CYCLES) -v runs=$(2) '{ n++; \
    if ($$4 + 0 == 0 || $$5 != cycles || $$6 != cycles) { bad++; \
        print "eco-latency: " $$1 " " $$2 " " $$3 ": " $$4 " events, min " $$5 ", max " $$6 ", not " cycles; } } \
    END { if (n != runs) { print "eco-latency: " n " runs, not " runs; exit 1 } if (bad) exit 1 }' $(1)

.PHONY: eco-latency eco-latency-fault

eco-latency: $(ECO_SRC)/.applied
	@test -f $(ECO_LATENCY_NETLIST) || { echo "eco-latency: FAIL $(ECO_LATENCY_NETLIST) is missing"; exit 1; }
	$(call eco_latency_make,$(ECO_LATENCY_OUT),$(ECO_RTL_FILES)) latency
	@$(call eco_latency_rows,$(ECO_LATENCY_OUT)/rows.txt,$$((4 * $(words $(LATENCY_WORKLOADS))))) \
	    || { echo "eco-latency: FAIL"; exit 1; }
	@echo "eco-latency: every run measured its events $(ECO_LATENCY_CYCLES) core cycles after their read"

# Bad inputs: the patched RTL with each lane's offer held one more cycle, whose ten cycles the monitor passes and
# the check above must not (sustained workload only); and the monitor's own run without events on the patched RTL
# (latency-fault-no_event), which must fail in both simulators.
eco-latency-fault: $(ECO_SRC)/.applied
	@rm -rf $(ECO_LATENCY_FAULT_OUT) && mkdir -p $(ECO_LATENCY_FAULT_OUT)/src
	@cp -r $(ECO_SRC)/rtl $(ECO_LATENCY_FAULT_OUT)/src/
	patch -p1 -F 0 -s -d $(ECO_LATENCY_FAULT_OUT)/src --no-backup-if-mismatch < eco/proof/late_entry_one_cycle.patch
	@status=0; \
	$(call eco_latency_make,$(ECO_LATENCY_FAULT_OUT),$(addprefix $(ECO_LATENCY_FAULT_OUT)/src/,$(RTL_FILES))) \
	    LATENCY_WORKLOADS=sustained latency > $(ECO_LATENCY_FAULT_OUT)/latency.log 2>&1 || status=$$?; \
	grep -v '^latency: running' $(ECO_LATENCY_FAULT_OUT)/latency.log | tail -n 8; \
	if [ $$status -ne 0 ]; then \
	    echo "eco-latency-fault: FAIL the monitor's own run ended with $$status, so the check was not reached"; exit 1; \
	elif $(call eco_latency_rows,$(ECO_LATENCY_FAULT_OUT)/rows.txt,4); then \
	    echo "eco-latency-fault: FAIL the check passed the offer held one more cycle"; exit 1; \
	else echo "eco-latency-fault: the offer held one more cycle was caught"; fi
	$(call eco_latency_make,$(ECO_LATENCY_OUT),$(ECO_RTL_FILES)) latency-fault-no_event
