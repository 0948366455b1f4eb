# FIFO read to event entry latency

LATENCY_OUT ?= $(BUILD)/latency
LATENCY_NETLIST ?= $(BUILD)/flow/10_final.v
LATENCY_THREADS ?= 4
LATENCY_SEED ?= 1
LATENCY_WORKLOADS := workload sustained
LATENCY_FILES := tests/latency_monitor.sv tests/latency_bind.sv
LATENCY_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -j $(LATENCY_THREADS)
LATENCY_RTL_BENCH := $(LATENCY_OUT)/rtl/obj/Vpipit_tb
LATENCY_NETLIST_BENCH := $(LATENCY_OUT)/netlist/obj/Vpipit_tb

# Bad inputs: a patched copy of one RTL file each, and the message that the monitor must stop with
LATENCY_FAULTS := late_entry double_entry
LATENCY_FAULT_MESSAGE_late_entry := core cycles after its read, over 14
LATENCY_FAULT_MESSAGE_double_entry := has no read left to match

.PHONY: latency latency-fault latency-netlist-bench latency-fault-no_event $(addprefix latency-fault-,$(LATENCY_FAULTS))

# Build the bench with the monitor on the RTL
$(LATENCY_RTL_BENCH): $(RTL_FILES) $(TB_FILES) $(LATENCY_FILES) tools/latency.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "latency: building the RTL bench"
	$(LATENCY_VERILATOR) $(addprefix -D,$(KIT_DEFINES)) --top-module pipit_tb -Mdir $(@D) $(KIT_MODELS) \
	    $(RTL_FILES) $(TB_FILES) $(LATENCY_FILES) > $(@D)/../build.log 2>&1 || { tail -20 $(@D)/../build.log; exit 1; }

# Build the bench with the monitor on the layout netlist, with the cell models of the netlist checks
# Called with CHECKS in the latency folder, so that the netlist's copies and models stay there.
$(LATENCY_NETLIST_BENCH): $(VERILATOR_NETLIST) $(CHECKS)/cells/stdcell_zero.v tests/cell_models.v $(TB_FILES) \
        $(LATENCY_FILES) tools/latency.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "latency: building the netlist bench on $(CHECK_NETLIST)"
	$(subst -j 8,-j $(LATENCY_THREADS),$(NETLIST_VERILATOR)) -DLATENCY_NETLIST_NAMES --top-module pipit_tb -Mdir $(@D) \
	    $(POWER_MODELS) $(VERILATOR_NETLIST) $(TB_FILES) $(LATENCY_FILES) > $(@D)/../build.log 2>&1 \
	    || { tail -20 $(@D)/../build.log; exit 1; }

latency-netlist-bench:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LATENCY_NETLIST_BENCH) \
	    CHECKS=$(LATENCY_OUT)/checks CHECK_NETLIST=$(LATENCY_NETLIST)

# Poppy runs the RTL with the bench's models, and the netlist with the kit's own cell models, as the four-state check
LATENCY_POPPY = poppy sim --threads $(LATENCY_THREADS) --top pipit_tb --seed $(LATENCY_SEED)
LATENCY_POPPY_RTL := $(addprefix +define+,$(KIT_DEFINES)) $(KIT_MODELS) $(RTL_FILES) $(TB_FILES) $(LATENCY_FILES)
LATENCY_POPPY_NETLIST = +define+LATENCY_NETLIST_NAMES $(FOURSTATE_MODELS) -nospecify $(LATENCY_NETLIST) $(TB_FILES) \
    $(LATENCY_FILES)

# Run both workloads on the RTL and the netlist in both simulators, then print the table
# A run passes with exit status 0, LATENCY PASS and BENCH PASS. Verilator keeps the status at 0 for a $fatal in a
# final block, where the monitor finds that no event was measured, so the verdict line is needed as well.
latency: $(LATENCY_RTL_BENCH) latency-netlist-bench
	@test -f $(LATENCY_NETLIST) || { echo "latency: FAIL $(LATENCY_NETLIST) is missing"; exit 1; }
	@printf '%s\n' $(LATENCY_POPPY_RTL) > $(LATENCY_OUT)/rtl/poppy.f
	@printf '%s\n' $(LATENCY_POPPY_NETLIST) > $(LATENCY_OUT)/netlist/poppy.f
	@rm -f $(LATENCY_OUT)/rows.txt; \
	run() { \
	    log=$(LATENCY_OUT)/$$1/$$2_$$3.log; \
	    echo "latency: running $$3 on the $$1 in $$2"; \
	    start=$$(date +%s.%N); \
	    $$4 +test=$$3 +seed=$(LATENCY_SEED) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    counts=$$(awk '$$1 == "LATENCY" && $$2 == "events" { print $$3, $$5, $$7 }' $$log | tail -n 1); \
	    bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 | cut -d' ' -f2); \
	    verdict=PASS; \
	    if [ $$status -ne 0 ] || ! grep -qx 'LATENCY PASS' $$log || [ "$$bench" != PASS ]; then \
	        verdict=FAIL; grep -m 3 'LATENCY ERROR\|latency monitor: no' $$log; \
	    fi; \
	    printf '%-8s %-10s %-10s %7s %4s %4s %-6s %-8s %7.1f\n' $$1 $$2 $$3 $${counts:-- - -} $${bench:-none} \
	        $$verdict $$seconds >> $(LATENCY_OUT)/rows.txt; \
	}; \
	for workload in $(LATENCY_WORKLOADS); do \
	    run rtl verilator $$workload "$(LATENCY_RTL_BENCH)"; \
	    run rtl poppy $$workload "$(LATENCY_POPPY) -f $(LATENCY_OUT)/rtl/poppy.f"; \
	    run netlist verilator $$workload "$(LATENCY_NETLIST_BENCH)"; \
	    run netlist poppy $$workload "$(LATENCY_POPPY) -f $(LATENCY_OUT)/netlist/poppy.f"; \
	done
	@{ printf '%-8s %-10s %-10s %7s %4s %4s %-6s %-8s %7s\n' design simulator workload events min max bench latency \
	    seconds; sort -s -k1,1r -k2,2r $(LATENCY_OUT)/rows.txt; echo "netlist: $(LATENCY_NETLIST)"; \
	    echo "bound: 14 core cycles"; } | tee $(LATENCY_OUT)/table.txt
	@if grep -q ' FAIL ' $(LATENCY_OUT)/rows.txt \
	    || [ $$(wc -l < $(LATENCY_OUT)/rows.txt) -ne $$((4 * $(words $(LATENCY_WORKLOADS)))) ]; then \
	    echo "latency: FAIL"; exit 1; fi; echo "latency: every run within the bound"

# Every bad input must fail the monitor
latency-fault:
	@failed=""; \
	for fault in $(LATENCY_FAULTS) no_event; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) latency-fault-$$fault || failed="$$failed $$fault"; \
	done; \
	if [ -n "$$failed" ]; then echo "latency-fault: FAIL$$failed"; exit 1; fi; \
	echo "latency-fault: every bad input was caught"

# Build the RTL with one file patched, and run the sustained workload, which must stop with the fault's message
$(addprefix latency-fault-,$(LATENCY_FAULTS)): latency-fault-%:
	@rm -rf $(LATENCY_OUT)/fault/$* && mkdir -p $(LATENCY_OUT)/fault/$*
	@source=$$(awk '/^--- / { print $$2; exit }' tests/cases/latency/$*.patch); \
	patched=$$(realpath -m $(LATENCY_OUT))/fault/$*/$$(basename $$source); \
	patch -s -o $$patched $$source tests/cases/latency/$*.patch || exit 1; \
	echo "latency-fault: building the RTL with $* ($$source)"; \
	$(LATENCY_VERILATOR) $(addprefix -D,$(KIT_DEFINES)) --top-module pipit_tb -Mdir $(LATENCY_OUT)/fault/$*/obj \
	    $(KIT_MODELS) $$(printf '%s\n' $(RTL_FILES) | sed "s#^$$source\$$#$$patched#") $(TB_FILES) $(LATENCY_FILES) \
	    > $(LATENCY_OUT)/fault/$*/build.log 2>&1 || { tail -20 $(LATENCY_OUT)/fault/$*/build.log; exit 1; }
	@echo "latency-fault: running sustained with $*"
	@if $(LATENCY_OUT)/fault/$*/obj/Vpipit_tb +test=sustained +seed=$(LATENCY_SEED) +period_ns=$(PERIOD_NS) \
	    > $(LATENCY_OUT)/fault/$*/run.log 2>&1; \
	then echo "latency-fault: FAIL the monitor passed $*"; exit 1; \
	elif ! grep -q '$(LATENCY_FAULT_MESSAGE_$*)' $(LATENCY_OUT)/fault/$*/run.log; \
	then tail -5 $(LATENCY_OUT)/fault/$*/run.log; \
	    echo "latency-fault: FAIL $* stopped without '$(LATENCY_FAULT_MESSAGE_$*)'"; exit 1; \
	else grep -m 1 'LATENCY ERROR' $(LATENCY_OUT)/fault/$*/run.log; echo "latency-fault: $* was caught"; fi

# The register run has no event, which must fail in both simulators
# Verilator keeps the status at 0 for the $fatal in the final block, so there the verdict line decides.
latency-fault-no_event: $(LATENCY_RTL_BENCH)
	@mkdir -p $(LATENCY_OUT)/fault
	@printf '%s\n' $(LATENCY_POPPY_RTL) > $(LATENCY_OUT)/fault/poppy.f
	@echo "latency-fault: running registers_spi, which has no event, in verilator"
	@$(LATENCY_RTL_BENCH) +test=registers_spi +seed=$(LATENCY_SEED) +period_ns=$(PERIOD_NS) \
	    > $(LATENCY_OUT)/fault/no_event_verilator.log 2>&1; \
	if grep -qx 'LATENCY FAIL' $(LATENCY_OUT)/fault/no_event_verilator.log \
	    && grep -q 'no event measured' $(LATENCY_OUT)/fault/no_event_verilator.log; \
	then echo "latency-fault: the run without events was caught in verilator"; \
	else echo "latency-fault: FAIL verilator passed a run without events"; exit 1; fi
	@echo "latency-fault: running registers_spi, which has no event, in poppy"
	@if $(LATENCY_POPPY) -f $(LATENCY_OUT)/fault/poppy.f +test=registers_spi +seed=$(LATENCY_SEED) \
	    +period_ns=$(PERIOD_NS) > $(LATENCY_OUT)/fault/no_event_poppy.log 2>&1; \
	then echo "latency-fault: FAIL poppy passed a run without events"; exit 1; \
	elif ! grep -q 'no event measured' $(LATENCY_OUT)/fault/no_event_poppy.log; \
	then tail -5 $(LATENCY_OUT)/fault/no_event_poppy.log; echo "latency-fault: FAIL poppy stopped for another reason"; \
	    exit 1; \
	else echo "latency-fault: the run without events was caught in poppy, with a non-zero status"; fi
