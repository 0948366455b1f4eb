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

model-test:
	$(PYTHON) model/test_model.py

clean-bench:
	rm -rf $(TB_BUILD)
