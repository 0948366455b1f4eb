# Project checks beside sign-off

BUILD ?= build
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
CHECKS := $(BUILD)/checks
CHECK_SEED ?= 1

# Inputs: the final layout, or the placed one (6_place) before routing
CHECK_NETLIST ?= $(BUILD)/flow/10_final.v
CHECK_DEF ?= $(BUILD)/flow/10_final.def
CHECK_GDS ?=
CHECK_SPEF ?= $(BUILD)/flow/10_final.spef
CHECK_SPEF_DIR ?=
SCAN_REPORT ?= $(BUILD)/flow/5_scan_stitch.log
SIGNOFF_OUT ?= $(BUILD)/signoff/pipit
# The sign-off configuration, constraints and bench that the layout was made with: release 1.1's, or the ECO's copy
CHECK_CONFIG ?= signoff/pipit.toml
CHECK_SDC_DIR ?= constraints
CHECK_TB ?= tb
CURRENT_DIR ?= $(SIGNOFF_OUT)/ir
CURRENT_DEF ?= $(SIGNOFF_OUT)/layout/final.def

# Kit views
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_TECH_LEF := $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(CHECK_PLATFORM)/lef/sg13g2_io.lef $(CHECK_PLATFORM)/lef/bondpad_70x70.lef \
    $(CHECK_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
CHECK_RC := $(CHECK_PLATFORM)/setRC.tcl
CHECK_SRAM_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
CHECK_IO_MODEL := $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v
CHECK_CELL_LIB := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_PARASITICS = $(if $(CHECK_SPEF),--spef $(CHECK_SPEF),--rc $(CHECK_RC))

# Verilator for netlists, at most eight threads
NETLIST_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    --x-assign unique --x-initial unique -j 8
# The four-state simulation runs in Poppy with the kit's own cell models
FOURSTATE_SIM = poppy sim --threads 4 --top fourstate_tb --seed $(CHECK_SEED)
FOURSTATE_MODELS = +define+FUNCTIONAL $(CHECK_SRAM_MODELS) $(CHECK_IO_MODEL) \
    $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: checks check-faults check-scan check-scan-fault check-fourstate check-fourstate-fault check-idle \
        check-idle-fault check-current check-current-fault check-tm2 check-tm2-fault check-slew check-slew-fault \
        exception-report exception-report-fault check-fill check-fill-fault checks-always

# Run every check whose inputs exist
checks:
	@failed=""; \
	for check in check-floorplan check-scan check-fourstate check-idle check-tm2 check-slew exception-report \
	    check-fill check-current; do \
	    if [ $$check = check-current ] && [ ! -d $(CURRENT_DIR) ]; then \
	        echo "checks: check-current can't run, since no sign-off IR output stands at $(CURRENT_DIR)"; \
	        failed="$$failed $$check"; continue; fi; \
	    echo "checks: $$check"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; echo "checks: no check failed"

# Show that every check fails on its bad input
check-faults: check-scan-fault check-fourstate-fault check-idle-fault check-current-fault check-tm2-fault check-slew-fault \
    exception-report-fault check-fill-fault

# Make cell models from Liberty, which leaves out the clock gate (tests/cell_models.v)
$(CHECKS)/cells/stdcell_zero.v: $(CHECK_CELL_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@"

# Give each register 10 ps of output delay for the shift check. In zero delay, a register behind a clock gate or a
# clock multiplexer would take its neighbour's new value in the same instant.
$(CHECKS)/cells/stdcell_shift.v: $(CHECKS)/cells/stdcell_zero.v
	sed -e 's/assign Q = IQ;/assign #0.01 Q = IQ;/' -e 's/assign Q_N = IQN;/assign #0.01 Q_N = IQN;/' $< > $@
	@grep -q '#0.01 Q = IQ' $@ || { echo "checks: no register output found in $<"; exit 1; }

checks-always:

# Record which netlist a build used, so that a new path or content rebuilds it
$(CHECKS)/netlist.sha256: checks-always
	@mkdir -p $(@D)
	@test -f $(CHECK_NETLIST) || { echo "checks: FAIL $(CHECK_NETLIST) is missing"; exit 1; }
	@echo "$(CHECK_NETLIST) $$(sha256sum < $(CHECK_NETLIST))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlist for Verilator, with instances renamed where they share a net's name
VERILATOR_NETLIST := $(CHECKS)/verilator_netlist.v
$(VERILATOR_NETLIST): $(CHECKS)/netlist.sha256 scripts/rename_instances.py
	$(PYTHON) scripts/rename_instances.py $(CHECK_NETLIST) $@

# Scan shift through every chain
$(CHECKS)/scan/chains.args: $(CHECKS)/netlist.sha256 scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py $(CHECK_NETLIST) --out $@ --order $(CHECKS)/scan/chains.tsv --report $(SCAN_REPORT)

$(CHECKS)/scan/obj/scan_shift: $(VERILATOR_NETLIST) $(CHECKS)/cells/stdcell_shift.v tests/cell_models.v tests/scan_shift_tb.sv
	@rm -rf $(@D) && mkdir -p $(@D)
	$(NETLIST_VERILATOR) --top-module scan_shift_tb -Mdir $(@D) -o scan_shift $(CHECKS)/cells/stdcell_shift.v \
	    tests/cell_models.v $(CHECK_SRAM_MODELS) $(CHECK_IO_MODEL) $(VERILATOR_NETLIST) tests/scan_shift_tb.sv \
	    > $(CHECKS)/scan/build.log 2>&1 || { tail -20 $(CHECKS)/scan/build.log; exit 1; }

check-scan: $(CHECKS)/scan/obj/scan_shift $(CHECKS)/scan/chains.args
	$(CHECKS)/scan/obj/scan_shift $$(cat $(CHECKS)/scan/chains.args) +seed=$(CHECK_SEED) +verilator+rand+reset+2 \
	    | tee $(CHECKS)/scan/scan.log
	@grep -qx 'SCAN PASS' $(CHECKS)/scan/scan.log

# A netlist with one stuck scan enable in chain 0 must fail there
check-scan-fault: $(CHECKS)/scan/chains.args $(CHECKS)/cells/stdcell_shift.v $(VERILATOR_NETLIST)
	@rm -rf $(CHECKS)/scan-fault/obj && mkdir -p $(CHECKS)/scan-fault/obj
	$(PYTHON) tests/cases/scan_stuck_enable.py $(VERILATOR_NETLIST) $(CHECKS)/scan/chains.tsv $(CHECKS)/scan-fault/netlist.v
	$(NETLIST_VERILATOR) --top-module scan_shift_tb -Mdir $(CHECKS)/scan-fault/obj -o scan_shift \
	    $(CHECKS)/cells/stdcell_shift.v tests/cell_models.v $(CHECK_SRAM_MODELS) $(CHECK_IO_MODEL) \
	    $(CHECKS)/scan-fault/netlist.v tests/scan_shift_tb.sv > $(CHECKS)/scan-fault/build.log 2>&1 \
	    || { tail -20 $(CHECKS)/scan-fault/build.log; exit 1; }
	$(CHECKS)/scan-fault/obj/scan_shift $$(cat $(CHECKS)/scan/chains.args) +seed=$(CHECK_SEED) +verilator+rand+reset+2 \
	    | tee $(CHECKS)/scan-fault/scan.log
	@if grep -q 'chain 0 FAIL' $(CHECKS)/scan-fault/scan.log && ! grep -qx 'SCAN PASS' $(CHECKS)/scan-fault/scan.log; \
	then echo "check-scan-fault: the stuck enable in chain 0 was caught"; \
	else echo "check-scan-fault: FAIL the check missed the stuck enable"; exit 1; fi

# Four-state simulation of the RTL and the netlist
$(CHECKS)/fourstate/rtl.f: design.json tools/checks.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(FOURSTATE_MODELS) $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    tests/fourstate_tb.sv > $@

$(CHECKS)/fourstate/netlist.f: $(CHECKS)/netlist.sha256 tools/checks.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(FOURSTATE_MODELS) -nospecify $(CHECK_NETLIST) tests/fourstate_tb.sv > $@

check-fourstate: $(CHECKS)/fourstate/rtl.f $(CHECKS)/fourstate/netlist.f
	$(FOURSTATE_SIM) -f $(CHECKS)/fourstate/rtl.f 2>&1 | tee $(CHECKS)/fourstate/rtl.log
	@grep -qx 'FOURSTATE PASS' $(CHECKS)/fourstate/rtl.log
	$(FOURSTATE_SIM) -f $(CHECKS)/fourstate/netlist.f 2>&1 | tee $(CHECKS)/fourstate/netlist.log
	@grep -qx 'FOURSTATE PASS' $(CHECKS)/fourstate/netlist.log

# A netlist whose event_valid register is never reset must fail
check-fourstate-fault: $(CHECKS)/netlist.sha256
	@mkdir -p $(CHECKS)/fourstate-fault
	$(PYTHON) tests/cases/fourstate_unreset.py $(CHECK_NETLIST) $(CHECKS)/fourstate-fault/netlist.v
	@printf '%s\n' $(FOURSTATE_MODELS) -nospecify $(CHECKS)/fourstate-fault/netlist.v tests/fourstate_tb.sv \
	    > $(CHECKS)/fourstate-fault/netlist.f
	-$(FOURSTATE_SIM) -f $(CHECKS)/fourstate-fault/netlist.f > $(CHECKS)/fourstate-fault/netlist.log 2>&1
	@tail -4 $(CHECKS)/fourstate-fault/netlist.log
	@if grep -q 'event_valid is' $(CHECKS)/fourstate-fault/netlist.log \
	    && ! grep -qx 'FOURSTATE PASS' $(CHECKS)/fourstate-fault/netlist.log; \
	then echo "check-fourstate-fault: the unknown event_valid was caught"; \
	else echo "check-fourstate-fault: FAIL the check missed the unknown event_valid"; exit 1; fi

# Idle power ratio from the netlist's workload and idle windows
POWER_MODELS = -v $(CHECKS)/cells/stdcell_zero.v -v tests/cell_models.v $(addprefix -v ,$(CHECK_SRAM_MODELS) $(CHECK_IO_MODEL))
POWER_BENCH = $(CHECK_TB)/pipit_tb_pkg.sv $(CHECK_TB)/pipit_tb.sv tests/power_window.sv

$(CHECKS)/idle/trace.vlt: $(CHECK_TB)/pipit_tb.sv scripts/trace_config.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/trace_config.py $(CHECK_TB)/pipit_tb.sv dut $@ $(CHECK_TB)/pipit_tb_pkg.sv tests/power_window.sv

$(CHECKS)/idle/obj/power_window: $(VERILATOR_NETLIST) $(CHECKS)/cells/stdcell_zero.v tests/cell_models.v $(POWER_BENCH) \
        $(CHECKS)/idle/trace.vlt
	@rm -rf $(@D) && mkdir -p $(@D)
	$(NETLIST_VERILATOR) --trace-vcd --trace-underscore -Wno-MULTITOP -Mdir $(@D) -o power_window \
	    $(CHECKS)/idle/trace.vlt $(POWER_MODELS) $(VERILATOR_NETLIST) $(POWER_BENCH) > $(CHECKS)/idle/build.log 2>&1 \
	    || { tail -20 $(CHECKS)/idle/build.log; exit 1; }

check-idle: $(CHECKS)/idle/obj/power_window
	$(PYTHON) scripts/check_idle.py --bench $(CHECKS)/idle/obj/power_window --def $(CHECK_DEF) \
	    $(addprefix --lef ,$(CHECK_LEFS)) $(CHECK_PARASITICS) --sdc $(CHECK_SDC_DIR)/func.sdc \
	    --config $(CHECK_CONFIG) --seed $(CHECK_SEED) \
	    --out $(CHECKS)/idle

# A netlist whose lane clock gates never close must fail, and read higher than the design itself
$(CHECKS)/idle-fault/netlist.v: $(VERILATOR_NETLIST) tests/cases/idle_gates_open.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/idle_gates_open.py $(VERILATOR_NETLIST) $@

$(CHECKS)/idle-fault/obj/power_window: $(CHECKS)/idle-fault/netlist.v $(CHECKS)/cells/stdcell_zero.v tests/cell_models.v \
        $(POWER_BENCH) $(CHECKS)/idle/trace.vlt
	@rm -rf $(@D) && mkdir -p $(@D)
	$(NETLIST_VERILATOR) --trace-vcd --trace-underscore -Wno-MULTITOP -Mdir $(@D) -o power_window \
	    $(CHECKS)/idle/trace.vlt $(POWER_MODELS) $(CHECKS)/idle-fault/netlist.v $(POWER_BENCH) \
	    > $(CHECKS)/idle-fault/build.log 2>&1 || { tail -20 $(CHECKS)/idle-fault/build.log; exit 1; }

check-idle-fault: $(CHECKS)/idle-fault/obj/power_window
	@if $(PYTHON) scripts/check_idle.py --bench $(CHECKS)/idle-fault/obj/power_window --def $(CHECK_DEF) \
	    $(addprefix --lef ,$(CHECK_LEFS)) $(CHECK_PARASITICS) --sdc $(CHECK_SDC_DIR)/func.sdc \
	    --config $(CHECK_CONFIG) --seed $(CHECK_SEED) \
	    --out $(CHECKS)/idle-fault > $(CHECKS)/idle-fault/check.log; \
	then cat $(CHECKS)/idle-fault/check.log; echo "check-idle-fault: FAIL the check passed with the lane gates open"; exit 1; fi
	@cat $(CHECKS)/idle-fault/check.log
	@fault=$$(awk '$$1 == "FIGURE" && $$2 == "idle_power_ratio_pct" { print $$3 }' $(CHECKS)/idle-fault/check.log); \
	own=$$(awk '$$1 == "idle_power_ratio_pct" { print $$2 }' $(CHECKS)/idle/idle_power.txt 2>/dev/null); \
	if [ -z "$$fault" ]; then echo "check-idle-fault: FAIL the check did not measure the ratio"; exit 1; fi; \
	if [ -n "$$own" ] && ! awk -v fault=$$fault -v own=$$own 'BEGIN { exit !(fault > own) }'; then \
	    echo "check-idle-fault: FAIL open gates read $$fault%, no more than the design's $$own%"; exit 1; fi; \
	echo "check-idle-fault: the open lane gates were caught at $$fault%$${own:+, against the design's $$own%}"

# Supply current density from sign-off's IR output
check-current:
	@mkdir -p $(CHECKS)/current
	@test -d $(CURRENT_DIR) || { echo "check-current: FAIL no sign-off IR output at $(CURRENT_DIR)"; exit 1; }
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CURRENT_DEF) CHECK_OUT=$(CHECKS)/current/supply.tsv \
	    openroad -no_splash -exit scripts/supply_geometry.tcl > $(CHECKS)/current/geometry.log 2>&1 \
	    || { tail -5 $(CHECKS)/current/geometry.log; exit 1; }
	$(PYTHON) scripts/check_current.py --currents $(CURRENT_DIR) --geometry $(CHECKS)/current/supply.tsv \
	    --tech-lef $(CHECK_TECH_LEF) --report $(CHECKS)/current/worst.txt \
	    --rails $(CHECKS)/current/rails.tsv

# A 10 um TopMetal2 strap carrying 100 mA is 78% of its limit at 1.25 times and must fail
check-current-fault:
	@if $(PYTHON) scripts/check_current.py --currents tests/cases/current_density \
	    --geometry tests/cases/current_density/supply.tsv --tech-lef $(CHECK_TECH_LEF); \
	then echo "check-current-fault: FAIL the check passed an overloaded strap"; exit 1; \
	else echo "check-current-fault: the overloaded strap was caught"; fi

# TopMetal2 wide-line spacing on the GDS, else on the DEF
check-tm2:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_tm2.py $(if $(CHECK_GDS),--gds $(CHECK_GDS),--def $(CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS))) \
	    --report $(CHECKS)/tm2_places.txt

# Two pairs that break the rule and three that keep it; exactly two faults must be found
check-tm2-fault:
	@$(PYTHON_EXE) scripts/check_tm2.py --def tests/cases/tm2_spacing.def --lef $(CHECK_PLATFORM)/lef/sg13g2_tech.lef \
	    | tee $(CHECKS)/tm2_fault.log; \
	if grep -qx 'FIGURE tm2_wide_spacing_faults 2' $(CHECKS)/tm2_fault.log && grep -q 'check_tm2: FAIL' $(CHECKS)/tm2_fault.log; \
	then echo "check-tm2-fault: both close pairs were caught, and no legal pair"; \
	else echo "check-tm2-fault: FAIL the check did not find exactly the two close pairs"; exit 1; fi

# Clock tree slew at every mode and corner against the SDC's clock-path limit, which every mode must set
check-slew:
	$(PYTHON) scripts/check_clock_slew.py --config $(CHECK_CONFIG) --constraints $(CHECK_SDC_DIR) \
	    --def $(CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	    $(if $(CHECK_SPEF_DIR),--spef-dir $(CHECK_SPEF_DIR),--rc $(CHECK_RC)) --out $(CHECKS)/slew

# A 50 ps clock-path limit, which no tree meets, must fail
check-slew-fault:
	@if $(PYTHON) scripts/check_clock_slew.py --config $(CHECK_CONFIG) --constraints $(CHECK_SDC_DIR) \
	    --def $(CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	    $(if $(CHECK_SPEF_DIR),--spef-dir $(CHECK_SPEF_DIR),--rc $(CHECK_RC)) --extra-sdc tests/cases/clock_slew_limit.sdc \
	    --out $(CHECKS)/slew-fault > $(CHECKS)/slew-fault.log; \
	then cat $(CHECKS)/slew-fault.log; echo "check-slew-fault: FAIL the check passed a 50 ps limit"; exit 1; \
	else grep 'FAIL' $(CHECKS)/slew-fault.log | head -5; echo "check-slew-fault: the 50 ps limit was caught"; fi

# Endpoints under each timing exception in every mode, at the slow corner
EXCEPTION_MODES := func shift bist
EXCEPTION_LIBS := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(CHECK_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EXCEPTION_RUN = CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(EXCEPTION_LIBS)" CHECK_RC=$(CHECK_RC) \
    openroad -no_splash -threads 1 -exit scripts/exception_report.tcl

exception-report:
	@mkdir -p $(CHECKS)/exceptions
	@failed=""; for mode in $(EXCEPTION_MODES); do \
	    CHECK_MODE=$$mode CHECK_SDC=$(CHECK_SDC_DIR)/$$mode.sdc CHECK_OUT=$(CHECKS)/exceptions/$$mode.tsv \
	    $(EXCEPTION_RUN) \
	        > $(CHECKS)/exceptions/$$mode.log 2>&1 || failed="$$failed $$mode"; \
	    grep '^exception_report:' $(CHECKS)/exceptions/$$mode.log; \
	    grep -q "^exception_report: $$mode: [0-9]* exceptions$$" $(CHECKS)/exceptions/$$mode.log || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "exception-report: FAIL in$$failed; see $(CHECKS)/exceptions"; exit 1; fi

# An exception whose register is missing must fail, not cover everything
exception-report-fault:
	@mkdir -p $(CHECKS)/exceptions-fault
	@if CHECK_MODE=func CHECK_SDC="$(CHECK_SDC_DIR)/func.sdc tests/cases/exception_missing_object.sdc" \
	    CHECK_OUT=$(CHECKS)/exceptions-fault/func.tsv $(EXCEPTION_RUN) > $(CHECKS)/exceptions-fault/func.log 2>&1; \
	then grep '^exception_report:' $(CHECKS)/exceptions-fault/func.log | tail -3; \
	    echo "exception-report-fault: FAIL the report passed an exception with no registers"; exit 1; fi
	@grep 'FAIL\|Error' $(CHECKS)/exceptions-fault/func.log | head -5
	@echo "exception-report-fault: the exception with no registers was caught"

# Setup and hold with and without the GDS's metal fill, at the slow and fast corners of every mode
FILL_GDS ?= $(BUILD)/flow/11_gds.gds
FILL_SETUP_MARGIN ?= 0.40
FILL_HOLD_MARGIN ?= 0.02
FILL_RULES ?= $(CHECK_PLATFORM)/IHP_rcx_patterns.rules
FILL_TIMING = $(PYTHON) scripts/fill_timing.py --config $(CHECK_CONFIG) --def $(CHECK_DEF) \
    $(addprefix --lef ,$(CHECK_LEFS)) --rules $(FILL_RULES) --setup-margin $(FILL_SETUP_MARGIN) --hold-margin $(FILL_HOLD_MARGIN)

check-fill:
	@mkdir -p $(CHECKS)
	$(FILL_TIMING) --gds $(FILL_GDS) --out $(CHECKS)/fill

# The merged GDS before fill holds no fill tile, which the check must refuse
check-fill-fault:
	@mkdir -p $(CHECKS)
	@if $(FILL_TIMING) --gds $(dir $(FILL_GDS))11_merged.gds --out $(CHECKS)/fill-fault > $(CHECKS)/fill-fault.log 2>&1; \
	then cat $(CHECKS)/fill-fault.log; echo "check-fill-fault: FAIL the check passed a GDS without fill"; exit 1; \
	else grep 'FAIL' $(CHECKS)/fill-fault.log | head -3; echo "check-fill-fault: the GDS without fill was caught"; fi
