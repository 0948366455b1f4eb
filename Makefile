# Pipit-PDET build

DESIGN_TOP := pipit_chip
BUILD := build
SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
PYTHON ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk
-include tools/sim.mk

# Sources, in the order of the design's file list
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/pipit_pkg.sv $(filter-out rtl/pipit_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export DESIGN_TOP
# LEF views as sign-off reads them: the flow platform's, and the kit's where the platform has none
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export IO_LEF := $(PLATFORM)/lef/sg13g2_io.lef
export BONDPAD_LEF := $(PLATFORM)/lef/bondpad_70x70.lef
export SRAM_LEFS := $(foreach m,$(MACROS),$(firstword $(wildcard $(PLATFORM)/lef/$(m).lef) $(KIT)/sg13g2_sram/lef/$(m).lef))
export LIBS_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export LIBS_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export WIRE_RC := $(PLATFORM)/setRC.tcl
export SIGNOFF_SDC_DIR := /opt/signoff

# Flow settings
export FLOW_DIR := $(CURDIR)/flow
export RESULTS := $(CURDIR)/$(RESULTS)
export NETLIST := $(CURDIR)/$(SYNTH_DIR)/pipit.v
export FLOW_SDC := $(CURDIR)/constraints/func.sdc
export SDC_DIR := $(CURDIR)/constraints
export FLOW_MODES := func shift bist
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: ci ci-signoff ci-early all synth floorplan power_grid scan_swap global_place scan_stitch place cts ci ci-flow equiv \
        check-floorplan check-floorplan-fault early clean FORCE
.DEFAULT_GOAL := all
all: place

# Stamps that change only when the content of their inputs changes
define stamp
$(STAMPS)/$(1).sha256: $(3) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "make: $(1) inputs changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(LIBS_SLOW) $(TECH_LEF) $(CELL_LEF)))
$(eval $(call stamp,floorplan,$(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/floorplan_settings.tcl flow/pad_ring.tcl flow/macro_strips.tcl,$(SYNTH_DIR)/pipit.v))
$(eval $(call stamp,power_grid,$(RESULTS)/1_floorplan.odb flow/setup.tcl flow/power_grid.tcl flow/pad_straps.tcl,$(RESULTS)/1_floorplan.odb))
$(eval $(call stamp,scan_swap,$(RESULTS)/2_power_grid.odb flow/setup.tcl flow/scan_swap.tcl flow/scan_settings.tcl,$(RESULTS)/2_power_grid.odb))
$(eval $(call stamp,global_place,$(RESULTS)/3_scan_swap.odb flow/setup.tcl flow/global_place.tcl $(SDC_FILES),$(RESULTS)/3_scan_swap.odb))
$(eval $(call stamp,scan_stitch,$(RESULTS)/4_global_place.odb flow/setup.tcl flow/scan_stitch.tcl flow/scan_settings.tcl,$(RESULTS)/4_global_place.odb))
$(eval $(call stamp,place,$(RESULTS)/5_scan_stitch.odb flow/setup.tcl flow/place.tcl $(SDC_FILES),$(RESULTS)/5_scan_stitch.odb))
$(eval $(call stamp,cts,$(RESULTS)/6_place.odb flow/setup.tcl flow/cts.tcl $(SDC_FILES),$(RESULTS)/6_place.odb))

# Synthesis
synth: $(SYNTH_DIR)/pipit.v
$(SYNTH_DIR)/pipit.v: $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(SYNTHESIZE) $(SYNTH_DIR) $(SYNTH_DIR)/files.f constraints/func.sdc $(LIBS_SLOW) 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(PYTHON) flow/count_cells.py $@ --top $(DESIGN_TOP) | tee $(SYNTH_DIR)/cell_count.txt

# Layout stages, each from the database of the one before
floorplan: $(RESULTS)/1_floorplan.odb
$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(RESULTS)
	$(PNR_RUN) -log $(RESULTS)/1_floorplan.log flow/floorplan.tcl

power_grid: $(RESULTS)/2_power_grid.odb
$(RESULTS)/2_power_grid.odb: $(STAMPS)/power_grid.sha256
	$(PNR_RUN) -log $(RESULTS)/2_power_grid.log flow/power_grid.tcl

scan_swap: $(RESULTS)/3_scan_swap.odb
$(RESULTS)/3_scan_swap.odb: $(STAMPS)/scan_swap.sha256
	$(PNR_RUN) -log $(RESULTS)/3_scan_swap.log flow/scan_swap.tcl

global_place: $(RESULTS)/4_global_place.odb
$(RESULTS)/4_global_place.odb: $(STAMPS)/global_place.sha256
	$(PNR_RUN) -log $(RESULTS)/4_global_place.log flow/global_place.tcl

scan_stitch: $(RESULTS)/5_scan_stitch.odb
$(RESULTS)/5_scan_stitch.odb: $(STAMPS)/scan_stitch.sha256
	$(PNR_RUN) -log $(RESULTS)/5_scan_stitch.log flow/scan_stitch.tcl

place: $(RESULTS)/6_place.odb
$(RESULTS)/6_place.odb: $(STAMPS)/place.sha256
	$(PNR_RUN) -log $(RESULTS)/6_place.log flow/place.tcl

cts: $(RESULTS)/7_cts.odb
$(RESULTS)/7_cts.odb: $(STAMPS)/cts.sha256
	$(PNR_RUN) -log $(RESULTS)/7_cts.log flow/cts.tcl

# The continuous-integration flow ends at the stitched global placement
ci-flow: $(RESULTS)/5_scan_stitch.odb check-floorplan

check-floorplan: $(RESULTS)/5_scan_stitch.odb
	CHECK_DB=$(RESULTS)/5_scan_stitch.odb CHECK_OUTLINE=$(RESULTS)/outline.txt \
	    $(PNR_RUN) -log $(RESULTS)/check_floorplan.log scripts/check_floorplan.tcl

# The floorplan check must fail on a damaged copy of the placed design
check-floorplan-fault: $(RESULTS)/6_place.odb
	CHECK_SOURCE=$(RESULTS)/6_place.odb CHECK_DB=$(RESULTS)/bad_floorplan.odb \
	    $(PNR_RUN) -log $(RESULTS)/bad_floorplan.log tests/cases/bad_floorplan.tcl
	if CHECK_DB=$(RESULTS)/bad_floorplan.odb CHECK_OUTLINE=$(RESULTS)/outline.txt \
	    $(PNR_RUN) -log $(RESULTS)/check_floorplan_fault.log scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-fault: the check passed a damaged design"; exit 1; \
	else echo "check-floorplan-fault: the check failed on the damaged design, as it must"; fi

# Equivalence of the flow's last netlist with the RTL
equiv: $(RESULTS)/5_scan_stitch.odb
	$(EQUIV_RUN) $(RESULTS)/5_scan_stitch.v $(RTL_FILES)

# Early sign-off on the placed design
early: $(RESULTS)/6_place.odb
	signoff run signoff/pipit.toml --early $(RESULTS)/6_place.def --out $(BUILD)/signoff-early

# Continuous integration: the model, the sources and bench with coverage and mutants, the flow through global
# placement with its floorplan check, its equivalence with the RTL, and the early sign-off on its placed design
CI_STEPS := model-test ci-signoff ci-flow check-floorplan-fault equiv ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-signoff:
	signoff run signoff/pipit.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

ci-early: $(RESULTS)/5_scan_stitch.odb
	signoff run signoff/pipit.toml --early $(RESULTS)/5_scan_stitch.def --out $(BUILD)/signoff-ci-early

clean:
	rm -rf $(SYNTH_DIR) $(RESULTS) $(STAMPS)
