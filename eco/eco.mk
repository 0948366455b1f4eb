# Release 1.2: the MIN_COUNT register, added by a functional ECO on release 1.1's final database
#
# The frozen sources stay as they are. The ECO's sources are a copy of them in $(ECO_SRC), with the patches of this
# folder applied; the ECO's synthesis, layout stage, GDS and checks work on that copy.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_FLOW := $(ECO)/flow
# Patches in the order they apply, each to the copy of the folders that it names
ECO_PATCHES := eco/rtl.patch eco/constraints.patch $(wildcard eco/model.patch) $(wildcard eco/bench.patch)
ECO_COPIED := rtl constraints tb model
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco eco-sources eco-synth eco-patch-check

# Copy the frozen folders and apply the patches; the copy is remade whenever a source or a patch changes
$(eval $(call stamp,eco_sources,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) eco/eco.mk))
eco-sources: $(ECO_SRC)/.applied
$(ECO_SRC)/.applied: $(STAMPS)/eco_sources.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@find $(ECO_SRC) -name '*.rej' | grep . && { echo "eco: a patch left rejects"; exit 1; } || true
	touch $@

# The patches apply to the frozen sources without fuzz or offset, so that each says exactly what it changes
ECO_PATCH_SOURCE ?= .
eco-patch-check:
	@rm -rf $(ECO)/patch-check && mkdir -p $(ECO)/patch-check
	@cd $(ECO_PATCH_SOURCE) && cp -r $(ECO_COPIED) $(CURDIR)/$(ECO)/patch-check/
	@for patch in $(ECO_PATCHES); do \
	    out=$$(patch -p1 -d $(ECO)/patch-check --no-backup-if-mismatch -F 0 < $$patch) || { echo "$$out"; \
	        echo "eco-patch-check: $$patch does not apply"; exit 1; }; \
	    if echo "$$out" | grep -Eq 'offset|fuzz'; then echo "$$out"; \
	        echo "eco-patch-check: $$patch applies only with an offset or fuzz"; exit 1; fi; \
	    echo "eco-patch-check: $$patch applies exactly"; \
	done

# A copy of the frozen sources with one line added above the register file must make the check fail
.PHONY: eco-patch-check-fault
eco-patch-check-fault:
	@rm -rf $(ECO)/patch-check-source && mkdir -p $(ECO)/patch-check-source
	@cp -r $(ECO_COPIED) $(ECO)/patch-check-source/
	@sed -i '1i // a line that moves every hunk' $(ECO)/patch-check-source/rtl/pipit_regs.sv
	@if $(MAKE) --no-print-directory eco-patch-check ECO_PATCH_SOURCE=$(ECO)/patch-check-source \
	    > $(ECO)/patch-check-fault.log 2>&1; then cat $(ECO)/patch-check-fault.log; \
	    echo "eco-patch-check-fault: FAIL the moved hunks passed"; exit 1; fi
	@grep 'offset or fuzz' $(ECO)/patch-check-fault.log
	@echo "eco-patch-check-fault: the moved hunks were caught"

# Synthesis of the patched RTL, as for the frozen design
$(eval $(call stamp,eco_synth,$(ECO_SRC)/.applied $(ECO_RTL_FILES) tools/synth.tcl $(ECO_SRC)/constraints/*.sdc \
    $(LIBS_SLOW) $(TECH_LEF) $(CELL_LEF),$(ECO_SRC)/.applied))
eco-synth: $(ECO_SYNTH)/pipit.v
$(ECO_SYNTH)/pipit.v: $(STAMPS)/eco_synth.sha256
	@mkdir -p $(ECO_SYNTH)
	@printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH)/files.f
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH) eco-run-synth
	$(PYTHON) flow/count_cells.py $@ --top $(DESIGN_TOP) | tee $(ECO_SYNTH)/cell_count.txt

.PHONY: eco-run-synth
eco-run-synth:
	$(SYNTHESIZE) $(ECO_SYNTH) $(ECO_SYNTH)/files.f $(ECO_SRC)/constraints/func.sdc $(LIBS_SLOW) 2>&1 \
	    | tee $(ECO_SYNTH)/synth.log

# The ECO's layout stages, on release 1.1's final database: the edits and their routing, then timing, repairs on the
# touched paths and the sign-off views; each redone when the content of its inputs changes
ECO_LAYOUT_ENV = ECO_DIR=$(CURDIR)/eco RESULTS=$(CURDIR)/$(ECO_FLOW) SDC_DIR=$(CURDIR)/$(ECO_SRC)/constraints
.PHONY: eco-route eco-final eco-gds eco-handoff

$(eval $(call stamp,eco_route,$(RESULTS)/10_final.odb $(ECO_SRC)/.applied $(ECO_SRC)/constraints/*.sdc eco/eco.tcl \
    eco/eco_procs.tcl flow/setup.tcl flow/scan_settings.tcl,$(RESULTS)/10_final.odb $(ECO_SRC)/.applied))
eco-route: $(ECO_FLOW)/10_eco_route.odb
$(ECO_FLOW)/10_eco_route.odb: $(STAMPS)/eco_route.sha256
	@mkdir -p $(ECO_FLOW)
	$(ECO_LAYOUT_ENV) ECO_START=$(RESULTS)/10_final.odb $(PNR_RUN) -log $(ECO_FLOW)/10_eco_route.log eco/eco.tcl

$(eval $(call stamp,eco_final,$(ECO_FLOW)/10_eco_route.odb $(ECO_SRC)/constraints/*.sdc eco/eco_final.tcl \
    eco/eco_procs.tcl flow/setup.tcl,$(ECO_FLOW)/10_eco_route.odb))
eco-final: $(ECO_FLOW)/10_final.odb
$(ECO_FLOW)/10_final.odb: $(STAMPS)/eco_final.sha256
	$(ECO_LAYOUT_ENV) $(PNR_RUN) -log $(ECO_FLOW)/10_final.log eco/eco_final.tcl
	cp $(RESULTS)/outline.txt $(ECO_FLOW)/outline.txt

# The GDS, as for release 1.1, with the ECO's own fill keep-out list
$(eval $(call stamp,eco_gds,$(ECO_FLOW)/10_final.def $(ECO_FLOW)/10_final_fill_keepout.txt flow/gds.py \
    flow/fill_keepout.py flow/fill.py,$(ECO_FLOW)/10_final.odb))
eco-gds: $(ECO_FLOW)/11_gds.gds
$(ECO_FLOW)/11_gds.gds: $(STAMPS)/eco_gds.sha256
	$(call gds_recipe,$(ECO_FLOW))

# Hand-off views of the ECO's layout, with its own constraints
ECO_HANDOFF := $(ECO)/handoff
eco-handoff: $(ECO_FLOW)/11_gds.gds
	$(MAKE) --no-print-directory HANDOFF_SOURCE=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF) \
	    $(ECO_HANDOFF)/work/model_sdc/func.sdc
	cp $(ECO_SRC)/constraints/*.sdc $(ECO_HANDOFF)/work/model_sdc/
	sed -i '/^set_driving_cell/d' $(ECO_HANDOFF)/work/model_sdc/board.sdc
	mkdir -p $(ECO_HANDOFF)/sdc && cp $(ECO_SRC)/constraints/*.sdc $(ECO_HANDOFF)/sdc/
	$(MAKE) --no-print-directory HANDOFF_SOURCE=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF) handoff

eco: $(ECO_FLOW)/11_gds.gds

# Sign-off of the ECO: the command on its configuration, then the project's checks on its layout
ECO_SIGNOFF_OUT := $(BUILD)/signoff/pipit_eco
ECO_CHECK_VARS = CHECKS=$(ECO)/checks CHECK_NETLIST=$(ECO_FLOW)/10_final.v CHECK_DEF=$(ECO_FLOW)/10_final.def \
    CHECK_SPEF=$(ECO_FLOW)/10_final.spef CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
    SCAN_REPORT=$(ECO_FLOW)/eco_changes.txt SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) FILL_GDS=$(ECO_FLOW)/11_gds.gds \
    CHECK_CONFIG=signoff/pipit_eco.toml CHECK_SDC_DIR=$(ECO_SRC)/constraints CHECK_TB=$(ECO_SRC)/tb \
    FLOORPLAN_DB=$(CURDIR)/$(ECO_FLOW)/10_final.odb
.PHONY: eco-signoff eco-checks eco-power-map
eco-signoff: eco-handoff eco-synth
	status=0; \
	signoff run signoff/pipit_eco.toml -j 8 --record --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-power-map || status=1; \
	exit $$status

eco-checks: eco-sources
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS)

eco-power-map:
	$(MAKE) --no-print-directory power-map ANALYSIS=$(ECO)/analysis ANALYSIS_SIGNOFF=$(ECO_SIGNOFF_OUT) \
	    ANALYSIS_FLOW=$(ECO_FLOW) ANALYSIS_RAILS=$(ECO)/checks/current/rails.tsv

# Continuous integration of the ECO's sources: its configuration's lock, design and bench on the patched copy
.PHONY: eco-ci-signoff
eco-ci-signoff: eco-sources
	signoff run signoff/pipit_eco.toml --only lock,design,bench --out $(ECO)/signoff-ci

# The kit's extra rules on the ECO's GDS, as make drc-extra runs them on release 1.1's
.PHONY: eco-drc-extra
eco-drc-extra:
	$(MAKE) --no-print-directory drc-extra DRC_EXTRA_CONFIG=signoff/pipit_eco.toml DRC_EXTRA_LAYOUT=$(ECO_FLOW) \
	    DRC_EXTRA_OUT=$(ECO)/drc-extra

# Detail picture of the ECO's layout, with its new cells marked, from the register file to both lanes' comparisons
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/10_final.odb
	$(PYTHON) scripts/layout_picture.py --def $(ECO_FLOW)/10_final.def --lef $(LAYOUT_LEFS) --out doc/eco_detail.png \
	    --pixels 1400 --window 900 760 2250 1660 --mark-size 9 --mark 'eco_*' 'u_core.u_regs.min_count*' \
	    --mark-label "ECO cells" > $(ECO)/picture.log 2>&1 || { cat $(ECO)/picture.log; exit 1; }
	tail -2 $(ECO)/picture.log

# Power and supply figures of both workloads on the ECO's layout, with its configuration and patched bench
.PHONY: eco-workloads eco-power-table eco-hold-cells
ECO_WORKLOAD_VARS = WORKLOAD_LAYOUT=$(ECO_FLOW) WORKLOAD_CONFIG=signoff/pipit_eco.toml WORKLOAD_OUT=$(ECO)/workloads \
    CHECK_TB=$(ECO_SRC)/tb
eco-workloads: eco-sources
	$(MAKE) --no-print-directory workloads $(ECO_WORKLOAD_VARS)

eco-power-table:
	$(MAKE) --no-print-directory power-table $(ECO_WORKLOAD_VARS)

eco-hold-cells:
	$(MAKE) --no-print-directory hold-cells ANALYSIS=$(ECO)/analysis ANALYSIS_SIGNOFF=$(ECO_SIGNOFF_OUT) \
	    HOLD_SDC_DIR=$(ECO_SRC)/constraints
