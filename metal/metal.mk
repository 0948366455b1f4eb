# Release 1.4 metal-only change

# Release 1.2's copy stays as it is, since release 1.3 is built from it, so release 1.4's patches go on a copy of it
METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_SYNTH := $(METAL)/synth
METAL_FLOW := $(METAL)/flow
# Release 1.4's patches, in the order they apply to release 1.2's copy
METAL_PATCHES := eco/metal_rtl.patch $(wildcard eco/metal_bench.patch)
METAL_RTL_FILES = $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_TB_FILES = $(addprefix $(METAL_SRC)/,$(TB_FILES))

.PHONY: metal-sources metal-synth

# Copy release 1.2's patched folders and apply release 1.4's patches, whenever a source or a patch changes
$(eval $(call stamp,metal_sources,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) $(METAL_PATCHES),\
    $(ECO_SRC)/.applied))
metal-sources: $(METAL_SRC)/.applied
$(METAL_SRC)/.applied: $(STAMPS)/metal_sources.sha256
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	    echo "metal: applying $$patch"; \
	    patch -p1 -F 0 -d $(METAL_SRC) --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@find $(METAL_SRC) -name '*.rej' | grep . && { echo "metal: a patch left rejects"; exit 1; } || true
	touch $@

# Synthesis of the RTL with both patches, as for releases 1.1 and 1.2
$(eval $(call stamp,metal_synth,$(METAL_SRC)/.applied $(METAL_RTL_FILES) tools/synth.tcl $(METAL_SRC)/constraints/*.sdc \
    $(LIBS_SLOW) $(TECH_LEF) $(CELL_LEF),$(METAL_SRC)/.applied))
metal-synth: $(METAL_SYNTH)/pipit.v
$(METAL_SYNTH)/pipit.v: $(STAMPS)/metal_synth.sha256
	@mkdir -p $(METAL_SYNTH)
	@printf '%s\n' $(METAL_RTL_FILES) > $(METAL_SYNTH)/files.f
	$(MAKE) --no-print-directory SYNTH_DIR=$(METAL_SYNTH) metal-run-synth
	$(PYTHON) flow/count_cells.py $@ --top $(DESIGN_TOP) | tee $(METAL_SYNTH)/cell_count.txt

.PHONY: metal-run-synth
metal-run-synth:
	$(SYNTHESIZE) $(METAL_SYNTH) $(METAL_SYNTH)/files.f $(METAL_SRC)/constraints/func.sdc $(LIBS_SLOW) 2>&1 \
	    | tee $(METAL_SYNTH)/synth.log

# The timing trial on a scratch copy of release 1.3's final database, with and without release 1.3's fill
METAL_LAYOUT_ENV = METAL_DIR=$(CURDIR)/metal SPARES_DIR=$(CURDIR)/spares RESULTS=$(CURDIR)/$(METAL_FLOW) \
    SDC_DIR=$(CURDIR)/$(METAL_SRC)/constraints SPARES_REPORT=$(CURDIR)/$(SPARES_HANDOFF)/spares.rst
METAL_TRIAL := $(METAL)/trial
.PHONY: metal-trial
metal-trial: $(SPARES_FLOW)/10_final.odb $(METAL_SRC)/.applied
	@mkdir -p $(METAL_TRIAL)
	$(METAL_LAYOUT_ENV) METAL_START=$(CURDIR)/$(SPARES_FLOW)/10_final.odb METAL_TRIAL=$(CURDIR)/$(METAL_TRIAL) \
	    $(PNR_RUN) -log $(METAL_TRIAL)/trial.log metal/trial.tcl
	cat $(METAL_TRIAL)/trial.txt
	@: > $(METAL_TRIAL)/no_shapes.tsv
	$(METAL_TRIAL_FILL) --def $(SPARES_FLOW)/10_final.def --shapes $(METAL_TRIAL)/no_shapes.tsv --out $(METAL_TRIAL)/fill_before
	$(METAL_TRIAL_FILL) --def $(METAL_TRIAL)/trial.def --shapes $(METAL_TRIAL)/changed_shapes.tsv \
	    --out $(METAL_TRIAL)/fill

# Slack at both lanes' gate enable and event_valid D pin with release 1.3's fill, less the tiles beside new wiring
METAL_TRIAL_FILL = $(PYTHON) metal/trial_fill.py --config signoff/pipit_metal.toml --gds $(SPARES_FLOW)/11_gds.gds \
    $(addprefix --lef ,$(CHECK_LEFS)) --rules $(FILL_RULES) \
    $(foreach lane,0 1,--pin u_core.u_lane$(lane).u_decision.u_event_gate.u_cell/GATE \
        --pin 'u_core.u_lane$(lane).u_decision.event_valid$$_DFF_PN0_/D')

# The stage, in four parts on release 1.3's final database, each redone when the content of its inputs changes: the
# netlist change with the changed nets unrouted (10_metal_change.odb), their wiring in a scratch session with every
# other wire held (10_metal_wires.txt), that wiring spliced into the real database and checked (10_metal_splice.odb),
# and the final database, timed, with its netlist, parasitics and fill keep-out list (10_final.*)
METAL_PROCS := metal/procs.tcl spares/procs.tcl eco/eco_procs.tcl flow/setup.tcl
.PHONY: metal metal-change metal-route metal-splice metal-final metal-gds

$(eval $(call stamp,metal_change,$(SPARES_FLOW)/10_final.odb $(SPARES_HANDOFF)/spares.rst metal/change.tcl \
    $(METAL_PROCS),$(SPARES_FLOW)/10_final.odb $(SPARES_HANDOFF)/spares.rst))
metal-change: $(METAL_FLOW)/10_metal_change.odb
$(METAL_FLOW)/10_metal_change.odb: $(STAMPS)/metal_change.sha256
	@mkdir -p $(METAL_FLOW)
	$(METAL_LAYOUT_ENV) METAL_START=$(CURDIR)/$(SPARES_FLOW)/10_final.odb $(PNR_RUN) \
	    -log $(METAL_FLOW)/10_metal_change.log metal/change.tcl

$(eval $(call stamp,metal_route,$(METAL_FLOW)/10_metal_change.odb metal/route.tcl $(METAL_PROCS),\
    $(METAL_FLOW)/10_metal_change.odb))
metal-route: $(METAL_FLOW)/10_metal_wires.txt
$(METAL_FLOW)/10_metal_wires.txt: $(STAMPS)/metal_route.sha256
	$(METAL_LAYOUT_ENV) $(PNR_RUN) -log $(METAL_FLOW)/10_metal_route.log metal/route.tcl

$(eval $(call stamp,metal_splice,$(METAL_FLOW)/10_metal_change.odb $(METAL_FLOW)/10_metal_wires.txt metal/splice.tcl \
    $(METAL_PROCS),$(METAL_FLOW)/10_metal_wires.txt))
metal-splice: $(METAL_FLOW)/10_metal_splice.odb
$(METAL_FLOW)/10_metal_splice.odb: $(STAMPS)/metal_splice.sha256
	$(METAL_LAYOUT_ENV) $(PNR_RUN) -log $(METAL_FLOW)/10_metal_splice.log metal/splice.tcl

$(eval $(call stamp,metal_final,$(METAL_FLOW)/10_metal_splice.odb $(SPARES_FLOW)/10_final_fill_keepout.txt \
    metal/final.tcl $(METAL_SRC)/constraints/*.sdc $(METAL_PROCS),$(METAL_FLOW)/10_metal_splice.odb $(METAL_SRC)/.applied))
metal-final: $(METAL_FLOW)/10_final.odb
$(METAL_FLOW)/10_final.odb: $(STAMPS)/metal_final.sha256
	$(METAL_LAYOUT_ENV) METAL_KEEPOUT_BASE=$(CURDIR)/$(SPARES_FLOW)/10_final_fill_keepout.txt $(PNR_RUN) \
	    -log $(METAL_FLOW)/10_final.log metal/final.tcl
	cp $(RESULTS)/outline.txt $(METAL_FLOW)/outline.txt

# The GDS, as for the earlier releases
$(eval $(call stamp,metal_gds,$(METAL_FLOW)/10_final.def $(METAL_FLOW)/10_final_fill_keepout.txt flow/gds.py \
    flow/fill_keepout.py flow/fill.py,$(METAL_FLOW)/10_final.odb))
metal-gds: $(METAL_FLOW)/11_gds.gds
$(METAL_FLOW)/11_gds.gds: $(STAMPS)/metal_gds.sha256
	$(call gds_recipe,$(METAL_FLOW))

metal: $(METAL_FLOW)/11_gds.gds

# Hand-off views of release 1.4, with its constraints, the spare report with the spares in use marked, and the mask
# list
METAL_HANDOFF := $(METAL)/handoff
.PHONY: metal-handoff metal-report
metal-handoff: $(METAL_FLOW)/11_gds.gds
	$(MAKE) --no-print-directory HANDOFF_SOURCE=$(METAL_FLOW) HANDOFF=$(METAL_HANDOFF) \
	    $(METAL_HANDOFF)/work/model_sdc/func.sdc
	cp $(METAL_SRC)/constraints/*.sdc $(METAL_HANDOFF)/work/model_sdc/
	sed -i '/^set_driving_cell/d' $(METAL_HANDOFF)/work/model_sdc/board.sdc
	mkdir -p $(METAL_HANDOFF)/sdc && cp $(METAL_SRC)/constraints/*.sdc $(METAL_HANDOFF)/sdc/
	$(MAKE) --no-print-directory HANDOFF_SOURCE=$(METAL_FLOW) HANDOFF=$(METAL_HANDOFF) handoff
	$(MAKE) --no-print-directory metal-report metal-mask-list

# Release 1.3's spare report with a column that marks the spares that release 1.4 uses
metal-report: $(METAL_HANDOFF)/spares.rst
$(METAL_HANDOFF)/spares.rst: $(SPARES_HANDOFF)/spares.rst $(METAL_FLOW)/10_final.odb metal/mark_spares.py
	@mkdir -p $(@D)
	$(PYTHON) metal/mark_spares.py --report $(SPARES_HANDOFF)/spares.rst --used $(METAL_FLOW)/used.txt \
	    --def $(METAL_FLOW)/10_final.def --out $@

# Release 1.3's spare check on release 1.4's layout, with release 1.4's list of used spares and without a bound on
# rerouted nets, which release 1.3's check compares with the tie nets
.PHONY: metal-spare-check metal-bound-check metal-bound-check-fault
metal-spare-check: $(METAL_FLOW)/10_final.odb
	$(PYTHON) scripts/spare_check.py --lef $(LAYOUT_LEFS) --used $(METAL_FLOW)/used.txt --def $(METAL_FLOW)/10_final.def \
	    | tee $(METAL)/spare_check.txt

# The configuration's bound on rerouted nets equals the stage's count of changed nets; a copy of the configuration
# with the bound one over must fail
metal-bound-check: $(METAL_FLOW)/10_final.odb
	$(PYTHON) metal/bound_check.py --config signoff/pipit_metal.toml --record $(METAL_FLOW)/metal_change.txt

metal-bound-check-fault: $(METAL_FLOW)/10_final.odb
	@mkdir -p $(METAL)/bound-fault
	@sed -E '/figure = "nets_rerouted"/{n;s/max = ([0-9]+)/echo "max = $$((\1 + 1))"/e}' signoff/pipit_metal.toml \
	    > $(METAL)/bound-fault/bad_bound.toml
	@! cmp -s signoff/pipit_metal.toml $(METAL)/bound-fault/bad_bound.toml
	@if $(PYTHON) metal/bound_check.py --config $(METAL)/bound-fault/bad_bound.toml \
	    --record $(METAL_FLOW)/metal_change.txt > $(METAL)/bound-fault/bad_bound.log 2>&1; then \
	    cat $(METAL)/bound-fault/bad_bound.log; echo "metal-bound-check-fault: FAIL the bound one over passed"; exit 1; \
	else grep FAIL $(METAL)/bound-fault/bad_bound.log; echo "metal-bound-check-fault: the bound one over was caught"; fi

# Sign-off of release 1.4: the command on its configuration, then the project's checks on its layout, the spare and
# bound checks, and the power that the change saves
METAL_SIGNOFF_OUT := $(BUILD)/signoff/pipit_metal
METAL_CHECK_VARS = CHECKS=$(METAL)/checks CHECK_NETLIST=$(METAL_FLOW)/10_final.v \
    CHECK_DEF=$(METAL_FLOW)/10_final.def CHECK_SPEF=$(METAL_FLOW)/10_final.spef \
    CHECK_SPEF_DIR=$(METAL_SIGNOFF_OUT)/parasitics SCAN_REPORT=$(ECO_FLOW)/eco_changes.txt \
    SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) FILL_GDS=$(METAL_FLOW)/11_gds.gds CHECK_CONFIG=signoff/pipit_metal.toml \
    CHECK_SDC_DIR=$(METAL_SRC)/constraints CHECK_TB=$(METAL_SRC)/tb FLOORPLAN_DB=$(CURDIR)/$(METAL_FLOW)/10_final.odb
.PHONY: metal-signoff metal-checks metal-power-map
metal-signoff: metal-handoff metal-synth
	status=0; \
	signoff run signoff/pipit_metal.toml -j 8 --record --out $(METAL_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	$(MAKE) --no-print-directory metal-power-map || status=1; \
	$(MAKE) --no-print-directory metal-spare-check || status=1; \
	$(MAKE) --no-print-directory metal-bound-check || status=1; \
	$(MAKE) --no-print-directory metal-power-saving || status=1; \
	exit $$status

# The chains are release 1.2's, which neither later stage changes, so the scan check reads release 1.2's chain report
metal-checks: metal-sources
	$(MAKE) --no-print-directory checks $(METAL_CHECK_VARS)

metal-power-map:
	$(MAKE) --no-print-directory power-map ANALYSIS=$(METAL)/analysis ANALYSIS_SIGNOFF=$(METAL_SIGNOFF_OUT) \
	    ANALYSIS_FLOW=$(METAL_FLOW) ANALYSIS_RAILS=$(METAL)/checks/current/rails.tsv

# Continuous integration of release 1.4: its configuration's lock, design and bench on its patched copy
.PHONY: metal-ci-signoff
metal-ci-signoff: metal-sources
	signoff run signoff/pipit_metal.toml --only lock,design,bench --out $(METAL)/signoff-ci

# The kit's extra rules on release 1.4's GDS
.PHONY: metal-drc-extra
metal-drc-extra:
	$(MAKE) --no-print-directory drc-extra DRC_EXTRA_CONFIG=signoff/pipit_metal.toml DRC_EXTRA_LAYOUT=$(METAL_FLOW) \
	    DRC_EXTRA_OUT=$(METAL)/drc-extra

# Power and supply figures of both workloads, the power table, the hold cells and the latency on release 1.4
.PHONY: metal-workloads metal-power-table metal-hold-cells metal-latency
METAL_WORKLOAD_VARS = WORKLOAD_LAYOUT=$(METAL_FLOW) WORKLOAD_CONFIG=signoff/pipit_metal.toml \
    WORKLOAD_OUT=$(METAL)/workloads CHECK_TB=$(METAL_SRC)/tb
metal-workloads: metal-sources
	$(MAKE) --no-print-directory workloads $(METAL_WORKLOAD_VARS)

metal-power-table:
	$(MAKE) --no-print-directory power-table $(METAL_WORKLOAD_VARS)

metal-hold-cells:
	$(MAKE) --no-print-directory hold-cells ANALYSIS=$(METAL)/analysis ANALYSIS_SIGNOFF=$(METAL_SIGNOFF_OUT) \
	    HOLD_SDC_DIR=$(METAL_SRC)/constraints

# Latency on release 1.4's RTL and final netlist, as release 1.2's check measures it
metal-latency: metal-sources
	$(MAKE) --no-print-directory eco-latency ECO_LATENCY_NETLIST=$(METAL_FLOW)/10_final.v \
	    ECO_LATENCY_OUT=$(METAL)/latency ECO_RTL_FILES="$(METAL_RTL_FILES)" ECO_TB_FILES="$(METAL_TB_FILES)"

# The bound check on the recorded case and on the case with one changed net fewer, for continuous integration
.PHONY: metal-bound-check-cases
metal-bound-check-cases:
	$(PYTHON) metal/bound_check.py --config signoff/pipit_metal.toml --record tests/cases/metal_bound/change_record.txt
	@if $(PYTHON) metal/bound_check.py --config signoff/pipit_metal.toml \
	    --record tests/cases/metal_bound/short_record.txt; then \
	    echo "metal-bound-check-cases: FAIL the record with one changed net fewer passed"; exit 1; \
	else echo "metal-bound-check-cases: the record with one changed net fewer was caught"; fi
