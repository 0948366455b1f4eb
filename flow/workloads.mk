# Power and supply figures of each bench workload

# Workloads: the power-virus run and the sustained run, each named after its bench run and its window figures
WORKLOADS := workload sustained
WORKLOAD_LAYOUT ?= $(BUILD)/flow
WORKLOAD_CONFIG ?= signoff/pipit.toml
WORKLOAD_OUT ?= $(BUILD)/workloads
WORKLOAD_THREADS ?= 4
WORKLOAD_CHECKS := $(WORKLOAD_OUT)/checks

# The specification's idle limit is a share of the full load, the power virus. Against the sustained load the
# paused chip must still draw less than the running one.
IDLE_LIMIT_workload := 15
IDLE_LIMIT_sustained := 100

.PHONY: workloads $(addprefix workload-,$(WORKLOADS)) workload-bench

# Run every workload, then print the table, which fails on any missing or unread report
workloads:
	@mkdir -p $(WORKLOAD_OUT)
	@failed=""; \
	for name in $(WORKLOADS); do \
	    echo "workloads: $$name"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) workload-$$name || failed="$$failed $$name"; \
	done; \
	$(PYTHON) scripts/workload_table.py $(foreach name,$(WORKLOADS),--workload $(name)=$(WORKLOAD_OUT)/$(name)) \
	    | tee $(WORKLOAD_OUT)/table.txt || failed="$$failed table"; \
	if [ -n "$$failed" ]; then echo "workloads: FAIL$$failed"; exit 1; fi; echo "workloads: every workload measured"

# Build the testbench once on the layout's netlist, for the windows of the idle comparison
workload-bench:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(WORKLOAD_CHECKS)/idle/obj/power_window \
	    CHECKS=$(WORKLOAD_CHECKS) CHECK_NETLIST=$(WORKLOAD_LAYOUT)/10_final.v \
	    NETLIST_VERILATOR="$(subst -j 8,-j $(WORKLOAD_THREADS),$(NETLIST_VERILATOR))"

# Power and IR drop over the workload's window, current density at 1.25 times, and the paused chip's cell power
# against the workload's. The sign-off configuration names the power run and its window after [vars] workload.
# Clear the workload's folder first, so that a step that fails leaves no older report for the table to read.
$(addprefix workload-,$(WORKLOADS)): workload-%: workload-bench
	rm -rf $(WORKLOAD_OUT)/$*
	@mkdir -p $(WORKLOAD_OUT)/$*
	signoff run $(WORKLOAD_CONFIG) -D layout=$(WORKLOAD_LAYOUT) -D workload=$* --only power,ir -j $(WORKLOAD_THREADS) \
	    --out $(WORKLOAD_OUT)/$*/signoff 2>&1 | tee $(WORKLOAD_OUT)/$*/signoff.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-current CHECKS=$(WORKLOAD_OUT)/$*/checks \
	    CURRENT_DIR=$(WORKLOAD_OUT)/$*/signoff/ir CURRENT_DEF=$(WORKLOAD_OUT)/$*/signoff/layout/final.def \
	    2>&1 | tee $(WORKLOAD_OUT)/$*/current.log
	$(PYTHON) scripts/check_idle.py --bench $(WORKLOAD_CHECKS)/idle/obj/power_window --workload $* \
	    --max-pct $(IDLE_LIMIT_$*) --config $(WORKLOAD_CONFIG) --def $(WORKLOAD_LAYOUT)/10_final.def \
	    $(addprefix --lef ,$(CHECK_LEFS)) --spef $(WORKLOAD_LAYOUT)/10_final.spef --sdc constraints/func.sdc \
	    --seed $(CHECK_SEED) --out $(WORKLOAD_OUT)/$*/idle 2>&1 | tee $(WORKLOAD_OUT)/$*/idle.log

# Standard-cell power of each workload by unit and class, from sign-off's per-instance table of the runs above
.PHONY: power-table
power-table:
	@failed=""; \
	for name in $(WORKLOADS); do \
	    $(PYTHON) scripts/power_breakdown.py --power $(WORKLOAD_OUT)/$$name/signoff/power \
	        --netlist $(WORKLOAD_LAYOUT)/10_final.v $(addprefix --lib ,$(LIBS_SLOW)) --label $$name \
	        --tsv $(WORKLOAD_OUT)/$$name/power_table.tsv > $(WORKLOAD_OUT)/$$name/power_table.txt \
	        || failed="$$failed $$name"; \
	    cat $(WORKLOAD_OUT)/$$name/power_table.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "power-table: FAIL$$failed"; exit 1; fi

# A power table with its last thousand instances cut off must not add up to sign-off's figures
.PHONY: power-table-fault
power-table-fault:
	@rm -rf $(WORKLOAD_OUT)/table-fault/power && mkdir -p $(WORKLOAD_OUT)/table-fault/power
	cp $(WORKLOAD_OUT)/workload/signoff/report.json $(WORKLOAD_OUT)/table-fault/
	cp $(WORKLOAD_OUT)/workload/signoff/power/clocks.log $(WORKLOAD_OUT)/table-fault/power/
	head -n -1000 $(WORKLOAD_OUT)/workload/signoff/power/instances.tsv > $(WORKLOAD_OUT)/table-fault/power/instances.tsv
	@if $(PYTHON) scripts/power_breakdown.py --power $(WORKLOAD_OUT)/table-fault/power \
	    --netlist $(WORKLOAD_LAYOUT)/10_final.v $(addprefix --lib ,$(LIBS_SLOW)) --label cut \
	    > $(WORKLOAD_OUT)/table-fault/table.txt 2>&1; \
	then echo "power-table-fault: FAIL the cut table passed"; exit 1; \
	else grep FAIL $(WORKLOAD_OUT)/table-fault/table.txt; echo "power-table-fault: the cut table was caught"; fi
