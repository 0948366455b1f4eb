# Release 1.4 bench run, event-register clock and power saving

METAL_CASE_RUN := min_count_power
METAL_CASES := $(METAL)/bench-cases

# Layouts to compare, which a run may point elsewhere while release 1.4's layout is not built
METAL_POWER_BEFORE ?= $(BUILD)/spares/flow
METAL_POWER_AFTER ?= $(METAL)/flow
METAL_POWER_THREADS ?= 4

.PHONY: metal-cases-check metal-cases-check-fault metal-event-clock metal-event-clock-fault metal-power-before \
    metal-power-after metal-power-saving metal-power-saving-fault

metal-cases-check: $(METAL_SRC)/.applied
	@rm -rf $(METAL_CASES) && mkdir -p $(METAL_CASES)
	$(PYTHON) scripts/min_count_power_case.py --model $(METAL_SRC)/model --out $(METAL_CASES)/written \
	    --compare tests/cases/$(METAL_CASE_RUN) 2>&1 | tee $(METAL_CASES)/make_case.log \
	    || { echo "metal-cases-check: FAIL"; exit 1; }
	@echo "metal-cases-check: every case file equals the model's"

# Change one event of the committed 6-width case, the one that the chip runs
metal-cases-check-fault: $(METAL_SRC)/.applied
	@rm -rf $(METAL_CASES)-fault && mkdir -p $(METAL_CASES)-fault/committed
	cp tests/cases/$(METAL_CASE_RUN)/* $(METAL_CASES)-fault/committed/
	sed -i '4s/^./f/' $(METAL_CASES)-fault/committed/$(METAL_CASE_RUN)_w6.events
	@if cmp -s tests/cases/$(METAL_CASE_RUN)/$(METAL_CASE_RUN)_w6.events \
	    $(METAL_CASES)-fault/committed/$(METAL_CASE_RUN)_w6.events; then \
	    echo "metal-cases-check-fault: FAIL the event word was not changed"; exit 1; fi
	@if $(PYTHON) scripts/min_count_power_case.py --model $(METAL_SRC)/model --out $(METAL_CASES)-fault/written \
	    --compare $(METAL_CASES)-fault/committed > $(METAL_CASES)-fault/make_case.log 2>&1; \
	then echo "metal-cases-check-fault: FAIL the changed case file was passed"; exit 1; \
	else grep '^compare:' $(METAL_CASES)-fault/make_case.log; \
	    grep -q '^compare: .*_w6.events differs' $(METAL_CASES)-fault/make_case.log \
	        || { echo "metal-cases-check-fault: FAIL the generator stopped before the comparison"; exit 1; }; \
	    echo "metal-cases-check-fault: the changed event word was caught"; fi

# Bench runs with the event-register clock check, and the files that bind it
METAL_EVENT_CLOCK := $(METAL)/bench-event-clock
METAL_EVENT_CLOCK_RUNS := min_count_power min_count+min_count_full+min_count_live workload
METAL_EVENT_CLOCK_FILES := tests/clock_check_pkg.sv tests/event_clock_check.sv

# Build the bench with the check on one copy of the RTL: folder, RTL copy
define metal_event_clock_build
	@rm -rf $(1) && mkdir -p $(1)/logs
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN $(addprefix -D,$(KIT_DEFINES)) \
	    --top-module pipit_tb -Mdir $(1)/obj -j $(METAL_POWER_THREADS) $(KIT_MODELS) \
	    $(addprefix $(2)/,$(RTL_FILES)) $(METAL_SRC)/tb/pipit_tb_pkg.sv $(METAL_EVENT_CLOCK_FILES) \
	    $(METAL_SRC)/tb/pipit_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Run it, as one shell command that fails unless every run ends in BENCH PASS and prints both lanes' counts: folder,
# runs
metal_event_clock_runs = failed=""; \
	for run in $(2); do \
	    $(1)/obj/Vpipit_tb +test=$$run +event_clock_check +seed=$(SEED) +period_ns=$(PERIOD_NS) \
	        > $(1)/logs/$$run.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/logs/$$run.log | tail -n 1); \
	    echo "$$run: $${verdict:-no verdict}"; \
	    grep -E 'event register clock|EVENT CLOCK ERROR|left out' $(1)/logs/$$run.log | head -n 12 | sed 's/^/    /'; \
	    [ "$$verdict" = "BENCH PASS" ] && [ $$(grep -c 'event register clock, lane' $(1)/logs/$$run.log) -ge 2 ] \
	        || failed="$$failed $$run"; \
	done; \
	[ -z "$$failed" ] || { echo "event clock: FAIL$$failed"; false; }

metal-event-clock: $(METAL_SRC)/.applied
	$(call metal_event_clock_build,$(METAL_EVENT_CLOCK),$(METAL_SRC))
	@$(call metal_event_clock_runs,$(METAL_EVENT_CLOCK),$(METAL_EVENT_CLOCK_RUNS)) && echo "event clock: every run passed"

# Release 1.3's RTL, whose event register takes an edge for every event offered
metal-event-clock-fault: $(METAL_SRC)/.applied
	$(call metal_event_clock_build,$(METAL_EVENT_CLOCK)-fault,$(ECO_SRC))
	@if ( $(call metal_event_clock_runs,$(METAL_EVENT_CLOCK)-fault,min_count_power) ) \
	    > $(METAL_EVENT_CLOCK)-fault/runs.log 2>&1; \
	then cat $(METAL_EVENT_CLOCK)-fault/runs.log; echo "metal-event-clock-fault: FAIL release 1.3's RTL passed"; exit 1; \
	else cat $(METAL_EVENT_CLOCK)-fault/runs.log; \
	    grep -q 'took a clock edge for no event sent' $(METAL_EVENT_CLOCK)-fault/runs.log \
	        || { echo "metal-event-clock-fault: FAIL the bench stopped before the check"; exit 1; }; \
	    echo "metal-event-clock-fault: release 1.3's event-register clock was caught"; fi

# Power of the run on one layout: output folder, layout folder
# Clear the folder first, so that a run that fails leaves no older report for the comparison to read.
define metal_power_run
	rm -rf $(1) $(1).log
	signoff run signoff/pipit_metal.toml -D layout=$(2) -D workload=$(METAL_CASE_RUN) --only power \
	    -j $(METAL_POWER_THREADS) --out $(1) 2>&1 | tee $(1).log
endef

metal-power-before: $(METAL_SRC)/.applied
	$(call metal_power_run,$(METAL)/power-before,$(METAL_POWER_BEFORE))

metal-power-after: $(METAL_SRC)/.applied
	$(call metal_power_run,$(METAL)/power-after,$(METAL_POWER_AFTER))

metal-power-saving: metal-power-before metal-power-after
	$(PYTHON) scripts/power_saving.py --before $(METAL)/power-before/report.json \
	    --after $(METAL)/power-after/report.json --before-name "release 1.3 ($(METAL_POWER_BEFORE))" \
	    --after-name "release 1.4 ($(METAL_POWER_AFTER))" 2>&1 | tee $(METAL)/power-saving.log

# Release 1.3's run against itself saves nothing
metal-power-saving-fault:
	@if [ ! -f $(METAL)/power-before/report.json ]; then \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-power-before || exit 1; fi
	@if $(PYTHON) scripts/power_saving.py --before $(METAL)/power-before/report.json \
	    --after $(METAL)/power-before/report.json > $(METAL)/power-saving-fault.log 2>&1; \
	then cat $(METAL)/power-saving-fault.log; echo "metal-power-saving-fault: FAIL a run against itself passed"; exit 1; \
	else cat $(METAL)/power-saving-fault.log; \
	    grep -q '^power_saving: FAIL .* saves no standard-cell power' $(METAL)/power-saving-fault.log \
	        || { echo "metal-power-saving-fault: FAIL the script stopped before the comparison"; exit 1; }; \
	    echo "metal-power-saving-fault: release 1.3 against itself was caught"; fi
