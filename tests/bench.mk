# Case files and the event-register clock check

CASES_OUT := $(BUILD)/cases
MODEL_FAULTS := $(BUILD)/model-faults
POWER_CASE := min_count_power

.PHONY: cases-check cases-check-fault

# Write every case file again from the model and compare it with the committed one, byte for byte
cases-check:
	@rm -rf $(CASES_OUT) && mkdir -p $(CASES_OUT)
	$(PYTHON) model/make_cases.py --out $(CASES_OUT)/cases --compare tests/cases > $(CASES_OUT)/make_cases.log 2>&1 \
	    || { grep '^compare:' $(CASES_OUT)/make_cases.log || tail -5 $(CASES_OUT)/make_cases.log; \
	         echo "cases-check: FAIL"; exit 1; }
	@grep '^compare:' $(CASES_OUT)/make_cases.log
	$(PYTHON) scripts/min_count_power_case.py --model model --out $(CASES_OUT)/$(POWER_CASE) \
	    --compare tests/cases/$(POWER_CASE) 2>&1 | tee $(CASES_OUT)/make_power_case.log \
	    || { echo "cases-check: FAIL"; exit 1; }
	@echo "cases-check: every case file equals the model's"

# A model whose MIN_COUNT comes out of reset at 4 must change the cases, and so must one changed event word of the
# committed power case
cases-check-fault:
	@rm -rf $(MODEL_FAULTS) && mkdir -p $(MODEL_FAULTS)/reset_min_count/cases
	@cp model/*.py $(MODEL_FAULTS)/reset_min_count/
	sed -i 's/^    min_count: int = 0$$/    min_count: int = 4/' $(MODEL_FAULTS)/reset_min_count/pipit_model.py
	@if cmp -s model/pipit_model.py $(MODEL_FAULTS)/reset_min_count/pipit_model.py; then \
	    echo "cases-check-fault: FAIL the model was not changed"; exit 1; fi
	@if $(PYTHON) $(MODEL_FAULTS)/reset_min_count/make_cases.py --out $(MODEL_FAULTS)/reset_min_count/cases \
	    --compare tests/cases > $(MODEL_FAULTS)/reset_min_count/make_cases.log 2>&1; \
	then echo "cases-check-fault: FAIL the cases of a model with MIN_COUNT 4 after reset were passed"; exit 1; \
	else grep '^compare:' $(MODEL_FAULTS)/reset_min_count/make_cases.log | grep -c 'differs' \
	        | xargs printf 'cases-check-fault: %s case files differ\n'; \
	    grep -q '^compare: .* faults' $(MODEL_FAULTS)/reset_min_count/make_cases.log \
	        || { echo "cases-check-fault: FAIL the generator stopped before the comparison"; exit 1; }; \
	    echo "cases-check-fault: the model with MIN_COUNT 4 after reset was caught"; fi
	@mkdir -p $(MODEL_FAULTS)/power_case/committed
	cp tests/cases/$(POWER_CASE)/* $(MODEL_FAULTS)/power_case/committed/
	sed -i '4s/^./f/' $(MODEL_FAULTS)/power_case/committed/$(POWER_CASE)_w6.events
	@if cmp -s tests/cases/$(POWER_CASE)/$(POWER_CASE)_w6.events \
	    $(MODEL_FAULTS)/power_case/committed/$(POWER_CASE)_w6.events; then \
	    echo "cases-check-fault: FAIL the event word was not changed"; exit 1; fi
	@if $(PYTHON) scripts/min_count_power_case.py --model model --out $(MODEL_FAULTS)/power_case/written \
	    --compare $(MODEL_FAULTS)/power_case/committed > $(MODEL_FAULTS)/power_case/make_case.log 2>&1; \
	then echo "cases-check-fault: FAIL the changed case file was passed"; exit 1; \
	else grep '^compare:' $(MODEL_FAULTS)/power_case/make_case.log; \
	    grep -q '^compare: .*_w6.events differs' $(MODEL_FAULTS)/power_case/make_case.log \
	        || { echo "cases-check-fault: FAIL the generator stopped before the comparison"; exit 1; }; \
	    echo "cases-check-fault: the changed event word was caught"; fi

# Bench runs with the event-register clock check, and the files that bind it
EVENT_CLOCK := $(BUILD)/bench-event-clock
EVENT_CLOCK_RUNS := min_count_power min_count+min_count_full+min_count_live workload
EVENT_CLOCK_FILES := tests/clock_check_pkg.sv tests/event_clock_check.sv
EVENT_CLOCK_THREADS ?= 4

.PHONY: event-clock event-clock-fault

# Build the bench with the check on one copy of the RTL: folder, RTL copy
define event_clock_build
	@rm -rf $(1) && mkdir -p $(1)/logs
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN $(addprefix -D,$(KIT_DEFINES)) \
	    --top-module pipit_tb -Mdir $(1)/obj -j $(EVENT_CLOCK_THREADS) $(KIT_MODELS) \
	    $(addprefix $(2)/,$(RTL_FILES)) $(BENCH_SRC)/tb/pipit_tb_pkg.sv $(EVENT_CLOCK_FILES) \
	    $(BENCH_SRC)/tb/pipit_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Run it, as one shell command that fails unless every run ends in BENCH PASS and prints both lanes' counts: folder,
# runs
event_clock_runs = failed=""; \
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

event-clock: bench-sources
	$(call event_clock_build,$(EVENT_CLOCK),.)
	@$(call event_clock_runs,$(EVENT_CLOCK),$(EVENT_CLOCK_RUNS)) && echo "event clock: every run passed"

# The RTL with the register's clock enable on the offer alone, as tests/faults/metal_enable_on_offer.patch plants it
event-clock-fault: bench-sources
	@rm -rf $(EVENT_CLOCK)-fault-src && mkdir -p $(EVENT_CLOCK)-fault-src
	cp -r rtl $(EVENT_CLOCK)-fault-src/
	patch -s -p1 -F 0 -d $(EVENT_CLOCK)-fault-src < tests/faults/metal_enable_on_offer.patch
	$(call event_clock_build,$(EVENT_CLOCK)-fault,$(EVENT_CLOCK)-fault-src)
	@if ( $(call event_clock_runs,$(EVENT_CLOCK)-fault,$(POWER_CASE)) ) > $(EVENT_CLOCK)-fault/runs.log 2>&1; \
	then cat $(EVENT_CLOCK)-fault/runs.log; echo "event-clock-fault: FAIL the enable on the offer alone passed"; exit 1; \
	else cat $(EVENT_CLOCK)-fault/runs.log; \
	    grep -q 'took a clock edge for no event sent' $(EVENT_CLOCK)-fault/runs.log \
	        || { echo "event-clock-fault: FAIL the bench stopped before the check"; exit 1; }; \
	    echo "event-clock-fault: the enable on the offer alone was caught"; fi
