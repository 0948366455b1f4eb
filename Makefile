# Pipit-PDET build

DESIGN_TOP := pipit_chip
BUILD := build
SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
PYTHON ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Sources, in the order of the design's file list
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

include tools/tools.mk
include tools/checks.mk
include tools/sim.mk
include tools/latency.mk
include tools/proof_points.mk
include tools/proof_rtl.mk
include tools/proof_mutants.mk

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
LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)
# Liberty views as sign-off reads them: the flow platform's cells and macros, and the kit's where the platform has none
# The platform's cell Liberty is another revision than the kit's, and sign-off times with the platform's.
platform_lib = $(firstword $(wildcard $(PLATFORM)/lib/$(notdir $(1))) $(1))
export LIBS_SLOW := $(call platform_lib,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib) \
    $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach m,$(MACROS),$(call platform_lib,$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib))
export LIBS_FAST := $(call platform_lib,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib) \
    $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(foreach m,$(MACROS),$(call platform_lib,$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib))
export WIRE_RC := $(PLATFORM)/setRC.tcl
export RCX_RULES := $(PLATFORM)/IHP_rcx_patterns.rules
export SIGNOFF_SDC_DIR := /opt/signoff

# Flow settings
export FLOW_DIR := $(CURDIR)/flow
export RESULTS := $(CURDIR)/$(RESULTS)
export NETLIST := $(CURDIR)/$(SYNTH_DIR)/pipit.v
export FLOW_SDC := $(CURDIR)/constraints/func.sdc
export SDC_DIR := $(CURDIR)/constraints
export FLOW_MODES := func shift bist
SDC_FILES := $(wildcard constraints/*.sdc)

# Bench: a copy of the locked testbench with the bench patches, in the order they apply
BENCH_SRC := $(BUILD)/src
BENCH_PATCHES := eco/bench.patch eco/metal_bench.patch eco/input_bench.patch
BENCH_FILES := $(BENCH_SRC)/tb/pipit_tb_pkg.sv $(BENCH_SRC)/tb/pipit_tb.sv

.PHONY: ci ci-signoff ci-early all synth floorplan power_grid scan_swap global_place scan_stitch place cts grt route final gds handoff signoff picture ci ci-flow equiv \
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
$(eval $(call stamp,floorplan,$(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/floorplan_settings.tcl flow/pad_ring.tcl flow/macro_strips.tcl tools/place_hooks.tcl,$(SYNTH_DIR)/pipit.v))
$(eval $(call stamp,power_grid,$(RESULTS)/1_floorplan.odb flow/setup.tcl flow/power_grid.tcl flow/pad_straps.tcl,$(RESULTS)/1_floorplan.odb))
$(eval $(call stamp,scan_swap,$(RESULTS)/2_power_grid.odb flow/setup.tcl flow/scan_swap.tcl flow/scan_settings.tcl,$(RESULTS)/2_power_grid.odb))
$(eval $(call stamp,global_place,$(RESULTS)/3_scan_swap.odb flow/setup.tcl flow/global_place.tcl $(SDC_FILES),$(RESULTS)/3_scan_swap.odb))
$(eval $(call stamp,scan_stitch,$(RESULTS)/4_global_place.odb flow/setup.tcl flow/scan_stitch.tcl flow/scan_settings.tcl,$(RESULTS)/4_global_place.odb))
$(eval $(call stamp,place,$(RESULTS)/5_scan_stitch.odb flow/setup.tcl flow/place.tcl $(SDC_FILES),$(RESULTS)/5_scan_stitch.odb))
$(eval $(call stamp,cts,$(RESULTS)/6_place.odb flow/setup.tcl flow/cts.tcl $(SDC_FILES),$(RESULTS)/6_place.odb))
$(eval $(call stamp,grt,$(RESULTS)/7_cts.odb flow/setup.tcl flow/global_route.tcl $(SDC_FILES),$(RESULTS)/7_cts.odb))
$(eval $(call stamp,route,$(RESULTS)/8_grt.odb flow/setup.tcl flow/route.tcl,$(RESULTS)/8_grt.odb))
$(eval $(call stamp,final,$(RESULTS)/9_route.odb flow/setup.tcl flow/final.tcl tools/route_hooks.tcl $(SDC_FILES),$(RESULTS)/9_route.odb))
$(eval $(call stamp,bench_sources,$(shell find tb -type f | sort) $(BENCH_PATCHES)))
$(eval $(call stamp,gds,$(RESULTS)/10_final.def $(RESULTS)/10_final_fill_keepout.txt flow/gds.py flow/fill_keepout.py flow/fill.py,$(RESULTS)/10_final.odb))

# Synthesis
synth: $(SYNTH_DIR)/pipit.v
$(SYNTH_DIR)/pipit.v: $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(SYNTHESIZE) $(SYNTH_DIR) $(SYNTH_DIR)/files.f constraints/func.sdc $(LIBS_SLOW) 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(PYTHON) flow/count_cells.py $@ --top $(DESIGN_TOP) | tee $(SYNTH_DIR)/cell_count.txt

# Bench copy, remade whenever the locked bench or a patch changes
.PHONY: bench-sources
bench-sources: $(BENCH_FILES)
$(BENCH_FILES) &: $(STAMPS)/bench_sources.sha256
	rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	for patch in $(BENCH_PATCHES); do \
	    echo "bench: applying $$patch"; \
	    patch -p1 -F 0 -d $(BENCH_SRC) --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@find $(BENCH_SRC) -name '*.rej' | grep . && { echo "bench: a patch left rejects"; exit 1; } || true
	touch $(BENCH_FILES)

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

grt: $(RESULTS)/8_grt.odb
$(RESULTS)/8_grt.odb: $(STAMPS)/grt.sha256
	$(PNR_RUN) -log $(RESULTS)/8_grt.log flow/global_route.tcl

route: $(RESULTS)/9_route.odb
$(RESULTS)/9_route.odb: $(STAMPS)/route.sha256
	$(PNR_RUN) -log $(RESULTS)/9_route.log flow/route.tcl

final: $(RESULTS)/10_final.odb
$(RESULTS)/10_final.odb: $(STAMPS)/final.sha256
	$(PNR_RUN) -log $(RESULTS)/10_final.log flow/final.tcl

# GDS: merge the cells' layouts into the routed DEF, add the seal ring around the die, then fill to the density rules
# Fill keeps FILL_KEEPOUT_UM from the wires of the nets that the final stage lists (clocks, and nets with little setup
# slack), and the rules' 0.42 um from the rest.
FILL_KEEPOUT_UM := 1.68
# The kit's filler draws only the metal fill here, because its Activ and GatPoly fill ran for over half an hour on
# this die. flow/fill.py then draws those two and refills the metals in the windows still under their coverage.
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
    $(PLATFORM)/gds/bondpad_70x70.gds $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)
KLAYOUT_KIT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz

# The GDS of a layout folder: seal ring, merge, fill keep-out, the kit's metal fill and the project's fill
define gds_recipe
	die=$$(awk '/^die_side_um/ {print $$2}' $(1)/outline.txt); \
	$(KLAYOUT_KIT_RUN) -r $(KLAYOUT_KIT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
	    -rd output=$(1)/11_seal_ring.gds 2>&1 | tee $(1)/11_gds.log
	klayout -zz -r flow/gds.py -rd design_name=$(DESIGN_TOP) -rd tech_file=$(PLATFORM)/sg13g2.lyt \
	    -rd layer_map=$(PLATFORM)/sg13g2.map -rd def_file=$(1)/10_final.def \
	    -rd lef_files="$(LAYOUT_LEFS)" \
	    -rd cell_files="$(CELL_GDS)" -rd seal_file=$(1)/11_seal_ring.gds \
	    -rd out_file=$(1)/11_merged.gds 2>&1 | tee -a $(1)/11_gds.log
	klayout -zz -r flow/fill_keepout.py -rd distance=$(FILL_KEEPOUT_UM) -rd nets_file=$(1)/10_final_fill_keepout.txt \
	    -rd def_file=$(1)/10_final.def -rd lef_files="$(LAYOUT_LEFS)" \
	    -rd in_file=$(1)/11_merged.gds -rd out_file=$(1)/11_keepout.gds 2>&1 | tee -a $(1)/11_gds.log
	$(KLAYOUT_KIT_RUN) -r $(KLAYOUT_KIT)/tech/scripts/filler.py -rd output_file=$(1)/11_kit_fill.gds -rd no_activ \
	    $(1)/11_keepout.gds 2>&1 | tee -a $(1)/11_gds.log
	klayout -zz -r flow/fill.py -rd in_file=$(1)/11_kit_fill.gds -rd out_file=$(1)/11_gds.gds -rd threads=8 \
	    2>&1 | tee -a $(1)/11_gds.log
endef

gds: $(RESULTS)/11_gds.gds
$(RESULTS)/11_gds.gds: $(STAMPS)/gds.sha256
	$(call gds_recipe,$(RESULTS))

include flow/handoff.mk
include flow/workloads.mk
include tests/bench.mk
include spares/spares.mk

# Sign-off: the flow from synthesis to the final database, the spare stage on it, the GDS and the hand-off views;
# then the command's checks with --record, the project's own checks, the power map, the spare check and the
# event-register clock check, all on the layout with spares
SIGNOFF_OUT := $(BUILD)/signoff/pipit
SIGNOFF_CHECK_VARS = CHECKS=$(SPARES)/checks CHECK_NETLIST=$(SPARES_FLOW)/10_final.v \
    CHECK_DEF=$(SPARES_FLOW)/10_final.def CHECK_SPEF=$(SPARES_FLOW)/10_final.spef \
    CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics SIGNOFF_OUT=$(SIGNOFF_OUT) FILL_GDS=$(SPARES_FLOW)/11_gds.gds \
    CHECK_TB=$(BENCH_SRC)/tb FLOORPLAN_DB=$(CURDIR)/$(SPARES_FLOW)/10_final.odb
.PHONY: signoff-checks signoff-power-map
signoff: spares-handoff synth bench-sources
	status=0; \
	signoff run signoff/pipit.toml -j 8 --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory signoff-power-map || status=1; \
	$(MAKE) --no-print-directory spares-check || status=1; \
	$(MAKE) --no-print-directory event-clock || status=1; \
	exit $$status

signoff-checks: bench-sources
	$(MAKE) --no-print-directory checks $(SIGNOFF_CHECK_VARS)

signoff-power-map:
	$(MAKE) --no-print-directory power-map ANALYSIS=$(SPARES)/analysis ANALYSIS_FLOW=$(SPARES_FLOW) \
	    ANALYSIS_RAILS=$(SPARES)/checks/current/rails.tsv

# The continuous-integration flow ends at the stitched global placement
ci-flow: $(RESULTS)/5_scan_stitch.odb check-floorplan

# The placed design, or a routed one such as the ECO's (make check-floorplan FLOORPLAN_DB=...)
FLOORPLAN_DB ?= $(RESULTS)/5_scan_stitch.odb
check-floorplan: $(FLOORPLAN_DB)
	CHECK_DB=$(FLOORPLAN_DB) CHECK_OUTLINE=$(RESULTS)/outline.txt \
	    $(PNR_RUN) -log $(dir $(FLOORPLAN_DB))check_floorplan.log scripts/check_floorplan.tcl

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
early: $(RESULTS)/6_place.odb bench-sources
	signoff run signoff/pipit.toml --early $(RESULTS)/6_place.def --out $(BUILD)/signoff-early

# Continuous integration: the model and its case files, the sources and bench with coverage and mutants, the second
# bench with its bad inputs, the proofs of surviving mutants with their bad inputs, the flow through global placement
# with its floorplan check, its equivalence with the RTL and the early sign-off on its placed design, the spare check
# on its small case with its bad inputs, and the event-register clock check with its bad input
CI_STEPS := model-test cases-check cases-check-fault ci-signoff extra-bench extra-bench-fault proof-interlock \
    proof-interlock-fault proof-mutants proof-mutants-fault ci-flow check-floorplan-fault equiv ci-early \
    spares-check-cases event-clock event-clock-fault

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-signoff: bench-sources
	signoff run signoff/pipit.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

ci-early: $(RESULTS)/5_scan_stitch.odb bench-sources
	signoff run signoff/pipit.toml --early $(RESULTS)/5_scan_stitch.def --out $(BUILD)/signoff-ci-early

clean:
	rm -rf $(SYNTH_DIR) $(RESULTS) $(STAMPS)

# Picture of the final layout with the spare groups marked, for the README
picture: $(SPARES_FLOW)/10_final.odb
	$(PYTHON) scripts/layout_picture.py --def $(SPARES_FLOW)/10_final.def --lef $(LAYOUT_LEFS) --out doc/layout.png \
	    --pixels 900 --mark 'spare_*' --mark-size 16 --mark-label "spare groups" > $(SPARES)/picture.log 2>&1
	ls -l doc/layout.png

# Power density of the standard cells and the hold repair cells, from a sign-off run
# Point ANALYSIS_SIGNOFF and ANALYSIS_FLOW at a frozen run to study it, e.g. build/r08/signoff and build/r08/flow.
ANALYSIS ?= $(BUILD)/analysis
ANALYSIS_SIGNOFF ?= $(SIGNOFF_OUT)
ANALYSIS_FLOW ?= $(RESULTS)
ANALYSIS_RAILS ?= $(BUILD)/checks/current/rails.tsv

.PHONY: power-map
power-map:
	@mkdir -p $(ANALYSIS)
	$(PYTHON) scripts/power_map.py --def $(ANALYSIS_SIGNOFF)/layout/final.def --lef $(LAYOUT_LEFS) \
	    --power $(ANALYSIS_SIGNOFF)/power/instances.tsv --ir $(ANALYSIS_SIGNOFF)/ir \
	    --settings flow/floorplan_settings.tcl --outline $(ANALYSIS_FLOW)/outline.txt --rails $(ANALYSIS_RAILS) \
	    --tsv $(ANALYSIS)/power_tiles.tsv --png $(ANALYSIS)/power_map.png $(POWER_MAP_ARGS) | tee $(ANALYSIS)/power_map.log

# A current-density budget of 20%, under what the worst rail already carries, must put tiles over their limit
.PHONY: power-map-fault
power-map-fault:
	@mkdir -p $(ANALYSIS)/fault
	@if $(MAKE) --no-print-directory power-map ANALYSIS=$(ANALYSIS)/fault POWER_MAP_ARGS="--current-budget 20" \
	    > $(ANALYSIS)/fault/power_map.log 2>&1; \
	then echo "power-map-fault: FAIL the map passed a 20% budget"; exit 1; \
	else grep 'FAIL' $(ANALYSIS)/fault/power_map.log | head -2; echo "power-map-fault: the 20% budget was caught"; fi

# Hold repair cells by what they serve, timed at the fast corner in each mode
HOLD_MODES := func shift bist
HOLD_THREADS ?= 4
HOLD_SDC_DIR ?= constraints
.PHONY: hold-cells
hold-cells:
	@mkdir -p $(ANALYSIS)
	for mode in $(HOLD_MODES); do \
	    CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(LIBS_FAST)" CHECK_DEF=$(ANALYSIS_SIGNOFF)/layout/final.def \
	    HOLD_SPEF=$(ANALYSIS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef HOLD_SDC=$(HOLD_SDC_DIR)/$$mode.sdc \
	    HOLD_MODE=$$mode \
	    HOLD_OUT=$(ANALYSIS)/hold_$$mode.tsv openroad -no_splash -threads $(HOLD_THREADS) -exit scripts/hold_cells.tcl \
	        > $(ANALYSIS)/hold_$$mode.log 2>&1 || { echo "hold-cells: $$mode failed, see $(ANALYSIS)/hold_$$mode.log"; exit 1; }; \
	done
	$(PYTHON) scripts/hold_cells.py --def $(ANALYSIS_SIGNOFF)/layout/final.def --lef $(LAYOUT_LEFS) \
	    --power $(ANALYSIS_SIGNOFF)/power/instances.tsv \
	    --modes $(foreach mode,$(HOLD_MODES),$(mode)=$(ANALYSIS)/hold_$(mode).tsv) | tee $(ANALYSIS)/hold_cells.txt

# Layout pictures: the cells by unit for the README, the routed layout with its grid for the run records
.PHONY: layout-picture
layout-picture:
	@mkdir -p $(ANALYSIS)
	$(PYTHON) scripts/layout_picture.py --def $(ANALYSIS_FLOW)/10_final.def --lef $(LAYOUT_LEFS) \
	    --out $(ANALYSIS)/layout.png
	$(PYTHON) scripts/layout_picture.py --routed --def $(ANALYSIS_FLOW)/10_final.def --lef $(LAYOUT_LEFS) \
	    --out $(ANALYSIS)/routed.png --pixels 1600
	$(PYTHON) scripts/layout_picture.py --routed --def $(ANALYSIS_FLOW)/10_final.def --lef $(LAYOUT_LEFS) \
	    --out $(ANALYSIS)/routed_detail.png --pixels 1200 --window 340 1300 640 1600

# Proof that sign-off's surviving mutant 14, the 512x32 wrapper without its !bist_en term, keeps the wrapper's pins
# in functional mode, and the bad input where the register file releases the block reset as BIST starts
# The mutant and the bad register file are patched copies of the RTL, so that the proof follows it.
PROOF := $(BUILD)/proofs
PROOF_CASE := tests/cases/interlock
proof_script = sed -e 's\#@RTL@\#$(CURDIR)/rtl\#g' -e 's\#@CASE@\#$(CURDIR)/$(PROOF_CASE)\#g' \
    -e 's\#@GEN@\#$(CURDIR)/$(PROOF)/gen\#g' -e 's\#@REGS@\#$(1)\#g' $(PROOF_CASE)/interlock.sby > $(2)
.PHONY: proof-interlock proof-interlock-fault proof-sources
proof-sources:
	@rm -rf $(PROOF)/gen && mkdir -p $(PROOF)/gen
	patch -s -o - rtl/pipit_sram_512x32.sv $(PROOF_CASE)/mutant14.patch > $(PROOF)/gen/pipit_sram_512x32_mutant.sv
	patch -s -o - rtl/pipit_regs.sv $(PROOF_CASE)/early_release.patch > $(PROOF)/gen/pipit_regs_early_release.sv

proof-interlock: proof-sources
	$(call proof_script,$(CURDIR)/rtl/pipit_regs.sv,$(PROOF)/interlock.sby)
	sby -f $(PROOF)/interlock.sby -d $(CURDIR)/$(PROOF)/interlock pdr

proof-interlock-fault: proof-sources
	$(call proof_script,$(CURDIR)/$(PROOF)/gen/pipit_regs_early_release.sv,$(PROOF)/interlock_fault.sby)
	@if sby -f $(PROOF)/interlock_fault.sby -d $(CURDIR)/$(PROOF)/interlock_fault pdr > $(PROOF)/interlock_fault.log 2>&1; \
	then echo "proof-interlock-fault: FAIL the proof passed with the early release"; exit 1; \
	else grep 'failed assertion' $(PROOF)/interlock_fault.log | head -1; \
	    echo "proof-interlock-fault: the early release was caught"; fi

# The kit's full main deck outside sign-off, and its markers sorted by rule, owner and cell
# It takes about 55 minutes on four processes. Each deck part gets one thread, since a deck takes every core without.
DRC_OUT ?= $(BUILD)/drc
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
.PHONY: drc-main drc-markers drc-markers-fault
drc-main: $(RESULTS)/11_gds.gds
	$(PYTHON_EXE) $(KIT_DRC) --path=$(RESULTS)/11_gds.gds --topcell=$(DESIGN_TOP) --run_dir=$(DRC_OUT)/main --mp=4 \
	    --density_thr=1 --disable_extra_rules --no_density

drc-markers:
	$(PYTHON_EXE) scripts/drc_markers.py --flow-clean $(RESULTS)/11_gds.gds $(DRC_OUT)/main/*_full.lyrdb

# A marker on no shape and a rule of unknown layers must both fail
drc-markers-fault:
	@mkdir -p $(DRC_OUT)
	@if $(PYTHON_EXE) scripts/drc_markers.py $(RESULTS)/11_gds.gds tests/cases/drc/bad_markers.lyrdb \
	    > $(DRC_OUT)/markers-fault.log 2>&1; \
	then cat $(DRC_OUT)/markers-fault.log; echo "drc-markers-fault: FAIL the markers were attributed"; exit 1; \
	else grep 'FAIL' $(DRC_OUT)/markers-fault.log | head -2; echo "drc-markers-fault: the bad markers were caught"; fi

# The kit's extra rules through sign-off's own drc, with the main rules and density, in a folder of their own
# Sign-off decides, and the markers are then sorted by rule and owner. On release 1.0's layout the run took 34 minutes
# on six cores, most of it in one deck part that runs on a single core.
# DRC_EXTRA_CONFIG and DRC_EXTRA_LAYOUT name another layout, such as the one with spares (make spares-drc-extra).
DRC_EXTRA_OUT ?= $(BUILD)/drc-extra
DRC_EXTRA_CONFIG ?= signoff/pipit.toml
DRC_EXTRA_LAYOUT ?= $(RESULTS)
.PHONY: drc-extra
drc-extra:
	status=0; \
	signoff run $(DRC_EXTRA_CONFIG) --only drc -D layout=$(DRC_EXTRA_LAYOUT) -D decks=extra -j 6 --out $(DRC_EXTRA_OUT) \
	    || status=1; \
	$(PYTHON_EXE) scripts/drc_markers.py $(DRC_EXTRA_LAYOUT)/11_gds.gds $(DRC_EXTRA_OUT)/drc/*.lyrdb \
	    | tee $(DRC_EXTRA_OUT)/markers.txt || status=1; \
	exit $$status
