# Testbench runs in Poppy and in Verilator

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
TB_BUILD ?= build/tb
SEED ?= 1
TEST ?= detect
PERIOD_NS ?= 8.696
THREADS ?= 4

KIT_MODELS := \
	tb/models/pipit_sram_model.sv \
	tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv \
	tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_DEFINES := FUNCTIONAL

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

VERILATOR_DIR := $(TB_BUILD)/verilator
VERILATOR_BINARY := $(VERILATOR_DIR)/Vpipit_tb
FILE_LIST := $(TB_BUILD)/pipit_tb.f

.PHONY: bench bench-poppy run-verilator run-poppy cases model-test clean-bench

# Write the file list for Poppy
$(FILE_LIST): $(RTL_FILES) $(TB_FILES) tools/sim.mk
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(addprefix +define+,$(KIT_DEFINES)) $(KIT_MODELS) $(RTL_FILES) $(TB_FILES) > $@

# Build the bench in Verilator
$(VERILATOR_BINARY): $(RTL_FILES) $(TB_FILES) tools/sim.mk
	@mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
		$(addprefix -D,$(KIT_DEFINES)) --top-module pipit_tb -Mdir $(VERILATOR_DIR) \
		-j $(THREADS) $(KIT_MODELS) $(RTL_FILES) $(TB_FILES) > $(VERILATOR_DIR)/build.log 2>&1 \
		|| (tail -40 $(VERILATOR_DIR)/build.log; exit 1)

run-verilator: $(VERILATOR_BINARY)
	$(VERILATOR_BINARY) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS)

run-poppy: $(FILE_LIST)
	poppy sim -f $(FILE_LIST) --top pipit_tb --seed $(SEED) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS)

# Run every case, and fail where one does not end in BENCH PASS
bench: $(VERILATOR_BINARY)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	while read -r plusargs; do \
		run=$$(echo "$$plusargs" | sed 's/^+test=//; s/ .*//'); \
		start=$$(date +%s.%N); \
		$(VERILATOR_BINARY) $$plusargs +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(TB_BUILD)/logs/$$run.log 2>&1; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/logs/$$run.log | tail -n 1); \
		printf '%-14s %-11s %6.1f s\n' $$run "$$verdict" $$(echo "$$end - $$start" | bc); \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	exit $$failed

bench-poppy: $(FILE_LIST)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	while read -r plusargs; do \
		run=$$(echo "$$plusargs" | sed 's/^+test=//; s/ .*//'); \
		poppy sim -f $(FILE_LIST) --top pipit_tb --seed $(SEED) $$plusargs +seed=$(SEED) \
			+period_ns=$(PERIOD_NS) > $(TB_BUILD)/logs/$$run.poppy.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/logs/$$run.poppy.log | tail -n 1); \
		printf '%-14s %s\n' $$run "$$verdict"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	exit $$failed

cases:
	$(PYTHON) model/make_cases.py

# Second bench in Poppy, with the drop-counter and lane clock checks
# The files and runs are those that sign-off's configuration gives the bench. A run passes only with its verdict and
# a zero exit status, since the simulator reports a model's $error and runs on. The bad inputs are sign-off's mutants
# 107, the drop counters' gate held open, and 99, lane 1's sweep flag stuck at 0, written as patches of the RTL, which
# change no output, so only the clock checks can fail them; and the input unit's three faults of refused beats, each
# against the run that covers it.
EXTRA_OUT ?= $(TB_BUILD)/extra
EXTRA_CONFIG = $(PYTHON) -c 'import sys, tomllib; \
    value = tomllib.load(open("signoff/pipit.toml", "rb"))["extra_bench"][0][sys.argv[1]]; \
    print(*(value if isinstance(value, list) else [value]), sep="\n")'
EXTRA_BENCH = $(shell $(EXTRA_CONFIG) top)
EXTRA_FILES = $(shell $(EXTRA_CONFIG) files)

.PHONY: extra-bench extra-bench-fault

# Run the second bench on the given RTL folder, into a log per run: folder, log prefix, and the runs to make if not
# every one
define run_extra
	@printf '%s\n' $(addprefix +define+,$(KIT_DEFINES)) $(KIT_MODELS) $(addprefix $(1)/,$(RTL_FILES)) \
	    $(EXTRA_FILES) > $(EXTRA_OUT)/$(2).f
	@$(EXTRA_CONFIG) plusargs | while read -r plusargs; do \
	    run=$$(echo "$$plusargs" | sed 's/^+test=//; s/ .*//'); \
	    if [ -n "$(3)" ] && ! echo " $(3) " | grep -q " $$run "; then continue; fi; \
	    echo "extra-bench: running $$run on $(2)"; \
	    poppy sim -f $(EXTRA_OUT)/$(2).f --top $(EXTRA_BENCH) --seed $(SEED) $$plusargs +seed=$(SEED) \
	        +period_ns=$(PERIOD_NS) > $(EXTRA_OUT)/$(2)_$$run.log 2>&1; \
	    echo "extra-bench: exit status $$?" >> $(EXTRA_OUT)/$(2)_$$run.log; \
	done
endef

extra-bench:
	@rm -rf $(EXTRA_OUT)/rtl.f $(EXTRA_OUT)/rtl_*.log && mkdir -p $(EXTRA_OUT)
	$(call run_extra,.,rtl)
	@failed=0; \
	for log in $(EXTRA_OUT)/rtl_*.log; do \
	    grep -m 1 'drop-counter clock:' $$log; \
	    grep -m 1 'lane clocks:' $$log; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    status=$$(grep -E '^extra-bench: exit status' $$log | tail -n 1 | awk '{print $$4}'); \
	    echo "extra-bench: $$(basename $$log .log) $${verdict:-ended without a verdict}, exit status $${status:-unknown}"; \
	    [ "$$verdict" = "BENCH PASS" ] && [ "$$status" = "0" ] || failed=1; \
	done; \
	exit $$failed

# Run the second bench on a patched copy of the RTL, which must fail with a message: name, patch, message, and the
# runs to make if not every one
define run_extra_fault
	@rm -rf $(EXTRA_OUT)/$(1) $(EXTRA_OUT)/$(1)_*.log && mkdir -p $(EXTRA_OUT)/$(1)
	@cp -r rtl $(EXTRA_OUT)/$(1)/
	patch -s -d $(EXTRA_OUT)/$(1) -p1 < $(2)
	$(call run_extra,$(EXTRA_OUT)/$(1),$(1),$(4))
	@failed=0; \
	for log in $(EXTRA_OUT)/$(1)_*.log; do \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    if [ "$$verdict" = "BENCH FAIL" ] && grep -m 1 '$(3)' $$log; then \
	        echo "extra-bench-fault: $$(basename $$log .log) was caught"; \
	    else echo "extra-bench-fault: FAIL $$(basename $$log .log) gave '$${verdict:-no verdict}' without '$(3)'"; \
	        failed=1; fi; \
	done; \
	exit $$failed
endef

extra-bench-fault:
	$(call run_extra_fault,fault_m107,tests/cases/mutants/m107_drops_gate_open.patch,drop-counter clock ran)
	$(call run_extra_fault,fault_m099,tests/cases/mutants/m099_lane1_sweep_flag_stuck.patch,lane clocks differ)
	$(call run_extra_fault,fault_short,tests/faults/refused_beats_numbered_short.patch,wells wrong,refused_beat_wells)
	$(call run_extra_fault,fault_frame,tests/faults/refused_frame_start_lost.patch,FRAME_ERRORS,refused_frame_start)
	$(call run_extra_fault,fault_fold,tests/faults/refused_beats_between_starts.patch,DROPPED rose,refused_frame_starts)

model-test:
	$(PYTHON) model/test_model.py

clean-bench:
	rm -rf $(TB_BUILD)
