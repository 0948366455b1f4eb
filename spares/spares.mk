# Spare cells for metal-only changes, added by a stage on the flow's final database
#
# The stage has three parts, each redone when the content of its inputs changes: the groups placed and tied
# (10_spares_place.odb), the tie nets routed in a scratch session with every other wire held
# (10_spares_tie_wires.txt), and the real database with that wiring, checked and timed (10_final.*). The GDS,
# hand-off views and checks are made from this layout.

SPARES := $(BUILD)/spares
SPARES_FLOW := $(SPARES)/flow
SPARES_LAYOUT_ENV = SPARES_DIR=$(CURDIR)/spares RESULTS=$(CURDIR)/$(SPARES_FLOW) SDC_DIR=$(CURDIR)/constraints
SPARES_PROCS := spares/procs.tcl eco/eco_procs.tcl flow/setup.tcl
.PHONY: spares spares-place spares-route spares-final spares-gds spares-handoff

$(eval $(call stamp,spares_place,$(RESULTS)/10_final.odb spares/place.tcl spares/settings.tcl $(SPARES_PROCS),\
    $(RESULTS)/10_final.odb))
spares-place: $(SPARES_FLOW)/10_spares_place.odb
$(SPARES_FLOW)/10_spares_place.odb: $(STAMPS)/spares_place.sha256
	@mkdir -p $(SPARES_FLOW)
	$(SPARES_LAYOUT_ENV) SPARES_START=$(RESULTS)/10_final.odb $(PNR_RUN) \
	    -log $(SPARES_FLOW)/10_spares_place.log spares/place.tcl

$(eval $(call stamp,spares_route,$(SPARES_FLOW)/10_spares_place.odb spares/route.tcl $(SPARES_PROCS),\
    $(SPARES_FLOW)/10_spares_place.odb))
spares-route: $(SPARES_FLOW)/10_spares_tie_wires.txt
$(SPARES_FLOW)/10_spares_tie_wires.txt: $(STAMPS)/spares_route.sha256
	$(SPARES_LAYOUT_ENV) $(PNR_RUN) -log $(SPARES_FLOW)/10_spares_route.log spares/route.tcl

$(eval $(call stamp,spares_final,$(SPARES_FLOW)/10_spares_place.odb $(SPARES_FLOW)/10_spares_tie_wires.txt \
    spares/final.tcl $(SDC_FILES) $(SPARES_PROCS),$(SPARES_FLOW)/10_spares_tie_wires.txt))
spares-final: $(SPARES_FLOW)/10_final.odb
$(SPARES_FLOW)/10_final.odb: $(STAMPS)/spares_final.sha256
	$(SPARES_LAYOUT_ENV) $(PNR_RUN) -log $(SPARES_FLOW)/10_final.log spares/final.tcl
	cp $(RESULTS)/outline.txt $(SPARES_FLOW)/outline.txt

# The GDS
$(eval $(call stamp,spares_gds,$(SPARES_FLOW)/10_final.def $(SPARES_FLOW)/10_final_fill_keepout.txt flow/gds.py \
    flow/fill_keepout.py flow/fill.py,$(SPARES_FLOW)/10_final.odb))
spares-gds: $(SPARES_FLOW)/11_gds.gds
$(SPARES_FLOW)/11_gds.gds: $(STAMPS)/spares_gds.sha256
	$(call gds_recipe,$(SPARES_FLOW))

spares: $(SPARES_FLOW)/11_gds.gds

# Hand-off views of the layout with spares, and the spare report
SPARES_HANDOFF := $(SPARES)/handoff
.PHONY: spares-report
spares-handoff: $(SPARES_FLOW)/11_gds.gds
	$(MAKE) --no-print-directory HANDOFF_SOURCE=$(SPARES_FLOW) HANDOFF=$(SPARES_HANDOFF) handoff
	$(MAKE) --no-print-directory spares-report

# The spare report: every spare, each group, and the clock, gate and reset leaves near each group, from the final
# database with the slow corner's parasitics of the hand-off views
spares-report: $(SPARES_HANDOFF)/spares.rst
$(SPARES_HANDOFF)/spares.rst: $(SPARES_FLOW)/10_final.odb $(SPARES_HANDOFF)/pipit_slow_1p08V_125C.spef \
        spares/report.tcl $(SPARES_PROCS)
	$(SPARES_LAYOUT_ENV) SPARES_REPORT=$(CURDIR)/$@ SPARES_SPEF=$(CURDIR)/$(SPARES_HANDOFF)/pipit_slow_1p08V_125C.spef \
	    $(PNR_RUN) -log $(SPARES)/report.log spares/report.tcl

# The spare check on the layout, with the list of spares in use
SPARE_CHECK = $(PYTHON) scripts/spare_check.py --lef $(LAYOUT_LEFS) --used spares/used.txt
SPARE_FAULTS := tie clock scan cover gate
.PHONY: spares-check spares-check-fault spares-check-cases
spares-check: $(SPARES_FLOW)/10_final.odb
	$(SPARE_CHECK) --def $(SPARES_FLOW)/10_final.def | tee $(SPARES)/spare_check.txt

# Each bad copy must fail the check with its own fault: on the layout's DEF (spares-check-fault), and on the small
# case of tests/cases/spares, which continuous integration runs, since it needs no layout (spares-check-cases)
define spare_faults
	@mkdir -p $(2)
	@for kind in $(SPARE_FAULTS); do \
	    $(PYTHON) tests/cases/spares/mutate_def.py $$kind $(1) $(2)/bad_$$kind.def > $(2)/bad_$$kind.log || exit 1; \
	    if $(SPARE_CHECK) --def $(2)/bad_$$kind.def >> $(2)/bad_$$kind.log 2>&1; then \
	        cat $(2)/bad_$$kind.log; echo "spare-check-fault: FAIL the check passed the bad input $$kind"; exit 1; fi; \
	    grep -q "FAIL $$kind:" $(2)/bad_$$kind.log || { cat $(2)/bad_$$kind.log; \
	        echo "spare-check-fault: FAIL the bad input $$kind failed without its own fault"; exit 1; }; \
	    grep -m1 "FAIL $$kind:" $(2)/bad_$$kind.log; \
	done
	@echo "spare-check-fault: each of the bad inputs $(SPARE_FAULTS) failed with its own fault"
endef

spares-check-fault: $(SPARES_FLOW)/10_final.odb
	$(call spare_faults,$(SPARES_FLOW)/10_final.def,$(SPARES)/check-fault)

spares-check-cases:
	$(SPARE_CHECK) --def tests/cases/spares/small.def
	$(call spare_faults,tests/cases/spares/small.def,$(BUILD)/spare-cases)

# The trial on a scratch copy: what one more clock pin and about 100 um of leaf wire cost a clock leaf
.PHONY: spares-trial
spares-trial: $(SPARES_FLOW)/10_final.odb
	$(SPARES_LAYOUT_ENV) SPARES_TRIAL=$(CURDIR)/$(SPARES)/trial.txt $(PNR_RUN) -log $(SPARES)/trial.log spares/trial.tcl
	cat $(SPARES)/trial.txt

# The kit's extra rules on the GDS with spares
.PHONY: spares-drc-extra
spares-drc-extra:
	$(MAKE) --no-print-directory drc-extra DRC_EXTRA_LAYOUT=$(SPARES_FLOW) \
	    DRC_EXTRA_OUT=$(SPARES)/drc-extra

# Power and supply figures of both workloads, the power table and the hold cells on the layout with spares
.PHONY: spares-workloads spares-power-table spares-hold-cells spares-latency
SPARES_WORKLOAD_VARS = WORKLOAD_LAYOUT=$(SPARES_FLOW) WORKLOAD_OUT=$(SPARES)/workloads CHECK_TB=$(BENCH_SRC)/tb
spares-workloads: bench-sources
	$(MAKE) --no-print-directory workloads $(SPARES_WORKLOAD_VARS)

spares-power-table: bench-sources
	$(MAKE) --no-print-directory power-table $(SPARES_WORKLOAD_VARS)

spares-hold-cells:
	$(MAKE) --no-print-directory hold-cells ANALYSIS=$(SPARES)/analysis

# Latency from the input FIFO's read to the event's entry, on the RTL and on the final netlist with spares
spares-latency: bench-sources
	$(MAKE) --no-print-directory latency LATENCY_NETLIST=$(SPARES_FLOW)/10_final.v LATENCY_OUT=$(SPARES)/latency

# Detail picture with the spare groups marked
.PHONY: spares-picture
spares-picture: $(SPARES_FLOW)/10_final.odb
	$(PYTHON) scripts/layout_picture.py --def $(SPARES_FLOW)/10_final.def --lef $(LAYOUT_LEFS) \
	    --out doc/spares_detail.png --pixels 1400 --mark-size 16 --mark 'spare_*' --mark-label "spare groups" \
	    > $(SPARES)/picture.log 2>&1 || { cat $(SPARES)/picture.log; exit 1; }
	tail -2 $(SPARES)/picture.log

# The base-layer fill reads no metal: the fill step run again on its input with the kit's metal fill stripped from
# every metal layer gives the same Activ and GatPoly fill as the layout's GDS. (With the wiring stripped too, the step
# stops on the metal density limits and writes nothing.) The fault strips NWell, a base layer that the fill keeps
# clear of, so the fill must differ. (Release 1.2's base-layer fill is release 1.3's: the spares stand in the rows,
# where cell outlines keep the fill out anyway.)
SPARES_METAL_FILL := 8/22 10/22 30/22 50/22 67/22 126/22 134/22
SPARES_FEOL := $(SPARES)/feol
.PHONY: spares-feol-check spares-feol-check-fault
spares-feol-check: $(SPARES_FLOW)/11_gds.gds
	@mkdir -p $(SPARES_FEOL)
	klayout -zz -r scripts/feol_fill_check.py -rd mode=strip -rd in_file=$(SPARES_FLOW)/11_kit_fill.gds \
	    -rd out_file=$(SPARES_FEOL)/no_metal_fill.gds -rd layers="$(SPARES_METAL_FILL)"
	klayout -zz -r flow/fill.py -rd in_file=$(SPARES_FEOL)/no_metal_fill.gds -rd out_file=$(SPARES_FEOL)/refilled.gds \
	    -rd threads=8 > $(SPARES_FEOL)/refill.log 2>&1 || { tail -5 $(SPARES_FEOL)/refill.log; exit 1; }
	klayout -zz -r scripts/feol_fill_check.py -rd mode=compare -rd a_file=$(SPARES_FLOW)/11_gds.gds \
	    -rd b_file=$(SPARES_FEOL)/refilled.gds | tee $(SPARES_FEOL)/compare.txt

spares-feol-check-fault: $(SPARES_FLOW)/11_gds.gds
	@mkdir -p $(SPARES_FEOL)
	klayout -zz -r scripts/feol_fill_check.py -rd mode=strip -rd in_file=$(SPARES_FLOW)/11_kit_fill.gds \
	    -rd out_file=$(SPARES_FEOL)/no_nwell.gds -rd layers="31/0"
	klayout -zz -r flow/fill.py -rd in_file=$(SPARES_FEOL)/no_nwell.gds -rd out_file=$(SPARES_FEOL)/no_nwell_fill.gds \
	    -rd threads=8 > $(SPARES_FEOL)/no_nwell_fill.log 2>&1 || { tail -5 $(SPARES_FEOL)/no_nwell_fill.log; exit 1; }
	@if klayout -zz -r scripts/feol_fill_check.py -rd mode=compare -rd a_file=$(SPARES_FLOW)/11_gds.gds \
	    -rd b_file=$(SPARES_FEOL)/no_nwell_fill.gds > $(SPARES_FEOL)/compare-fault.txt 2>&1; then \
	    cat $(SPARES_FEOL)/compare-fault.txt; echo "spares-feol-check-fault: FAIL the fill without NWell passed"; exit 1; \
	else grep -m1 FAIL $(SPARES_FEOL)/compare-fault.txt; echo "spares-feol-check-fault: the fill without NWell was caught"; fi

# The floorplan check leaves out only unused spare flip-flops whose scan enable is on a tie-low cell: a copy with one
# spare's scan enable on the scan enable's net must fail it
.PHONY: spares-floorplan-fault
spares-floorplan-fault: $(SPARES_FLOW)/10_final.odb
	CHECK_SOURCE=$(SPARES_FLOW)/10_final.odb CHECK_DB=$(SPARES)/bad_spare_scan.odb \
	    $(PNR_RUN) -log $(SPARES)/bad_spare_scan.log tests/cases/spares/bad_spare_scan.tcl
	@if CHECK_DB=$(SPARES)/bad_spare_scan.odb CHECK_OUTLINE=$(RESULTS)/outline.txt \
	    $(PNR_RUN) -log $(SPARES)/check_floorplan_fault.log scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "spares-floorplan-fault: FAIL the check passed a spare flip-flop on the scan enable"; exit 1; \
	else grep -m1 "FAIL .*outside the chains" $(SPARES)/check_floorplan_fault.log; \
	    echo "spares-floorplan-fault: the spare flip-flop on the scan enable was caught"; fi

# Digests of the final DEF, netlist and GDS (the GDS without its dates) of the flow and of the layout with spares, to
# compare two builds
.PHONY: release-digests
release-digests:
	@sha256sum $(RESULTS)/10_final.def $(RESULTS)/10_final.v $(SPARES_FLOW)/10_final.def $(SPARES_FLOW)/10_final.v \
	    | sed 's|$(CURDIR)/||'
	@$(PYTHON) scripts/gds_digest.py $(SPARES_FLOW)/11_gds.gds | sed 's|$(CURDIR)/||'
