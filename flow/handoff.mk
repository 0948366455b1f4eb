# Hand-off views

# Final layout and hand-off folder
# HANDOFF_SOURCE may name a frozen layout folder (make handoff HANDOFF_SOURCE=build/r08/flow) in place of the flow's.
HANDOFF_SOURCE ?= $(RESULTS)
HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 8
handoff_work := $(HANDOFF)/work

# Corners and their Liberty
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PAD_LIB_TYP := $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
LIBS_TYP := $(call platform_lib,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib) $(PAD_LIB_TYP) \
    $(foreach m,$(MACROS),$(call platform_lib,$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib))
handoff_libs.slow_1p08V_125C := $(LIBS_SLOW)
handoff_libs.typ_1p20V_25C := $(LIBS_TYP)
handoff_libs.fast_1p32V_m40C := $(LIBS_FAST)

# Capacitance of each corner against the nominal extraction
# The kit's rules hold one model, so the corners differ by capacitance alone: 12% more at the slow corner and 12%
# less at the fast one, the maximum and minimum RC that sign-off times with. The factor goes into the SPEF's
# capacitance unit, because the router has no command that scales an extraction.
handoff_cap.slow_1p08V_125C := 1.12
handoff_cap.typ_1p20V_25C := 1
handoff_cap.fast_1p32V_m40C := 0.88

HANDOFF_VIEWS := $(HANDOFF)/pipit.gds $(HANDOFF)/pipit.lef $(HANDOFF)/pipit.v $(HANDOFF)/pipit.pg.v \
    $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/pipit_$(c).lib $(HANDOFF)/pipit_$(c).spef) \
    $(addprefix $(HANDOFF)/sdc/,$(notdir $(SDC_FILES))) $(HANDOFF)/pinout.rst $(HANDOFF)/pinout.csv

handoff: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF) $(HANDOFF)/sdc

# GDS with seal ring and fill, and the netlist without supply pins, as the flow wrote them
$(HANDOFF)/pipit.gds: $(HANDOFF_SOURCE)/11_gds.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pipit.v: $(HANDOFF_SOURCE)/10_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/10_final.v $@

# Abstract, netlist with supply pins and the nominal extraction, in one session
$(HANDOFF)/pipit.lef $(HANDOFF)/pipit.pg.v $(handoff_work)/nominal.spef &: $(HANDOFF_SOURCE)/10_final.odb \
        flow/handoff_views.tcl
	@mkdir -p $(handoff_work)
	HANDOFF_DB=$(HANDOFF_SOURCE)/10_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(handoff_work) \
	    HANDOFF_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) -log $(handoff_work)/views.log flow/handoff_views.tcl

# Parasitics of each corner
$(HANDOFF)/pipit_%.spef: $(handoff_work)/nominal.spef
	$(if $(handoff_cap.$*),,$(error handoff: $* is none of the corners $(HANDOFF_CORNERS)))
	awk -v factor=$(handoff_cap.$*) 'scaled == 0 && $$1 == "*C_UNIT" { $$2 = $$2 * factor; scaled = 1 } { print } \
	    END { if (!scaled) { print "handoff: no *C_UNIT line in $<" > "/dev/stderr"; exit 1 } }' $< > $@.new
	mv $@.new $@
	grep -m1 '^\*C_UNIT' $@

# Constraints: every mode's as the sign-off reads them, and the functional ones without the board's driving cell for
# the timing models, since write_timing_model would count that cell into every arc
$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(handoff_work)/model_sdc/func.sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	cp $(SDC_FILES) $(@D)/
	sed -i '/^set_driving_cell/d' $(@D)/board.sdc
	! grep -n 'set_driving_cell' $(@D)/*.sdc

# Timing model of each corner, each in a session of its own with that corner's Liberty alone
$(HANDOFF)/pipit_%.lib: $(HANDOFF)/pipit_%.spef $(handoff_work)/model_sdc/func.sdc flow/handoff.tcl
	$(if $(handoff_libs.$*),,$(error handoff: $* is none of the corners $(HANDOFF_CORNERS)))
	HANDOFF_DB=$(HANDOFF_SOURCE)/10_final.odb HANDOFF_CORNER=$* HANDOFF_LIBS="$(handoff_libs.$*)" \
	    HANDOFF_SDC=$(handoff_work)/model_sdc/func.sdc HANDOFF_SPEF=$(HANDOFF)/pipit_$*.spef HANDOFF_LIB=$@ \
	    HANDOFF_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) -log $(handoff_work)/$*.log flow/handoff.tcl

# Pinout from the final DEF, with each pad's drive from the typical pad Liberty
$(HANDOFF)/pinout.rst $(HANDOFF)/pinout.csv &: $(HANDOFF_SOURCE)/10_final.odb scripts/pinout.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pinout.py $(HANDOFF_SOURCE)/10_final.def --liberty $(PAD_LIB_TYP) \
	    --rst $(HANDOFF)/pinout.rst --csv $(HANDOFF)/pinout.csv
