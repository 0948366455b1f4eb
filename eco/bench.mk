# Release 1.2: the model's unit tests and the testbench's case files, on the ECO's patched copy of the sources
#
# The case files in tests/cases are written by the patched model/make_cases.py. eco-cases-check writes every case
# again into $(ECO_CASES) and compares each file with the committed one, byte for byte: the cases of releases 1.0
# and 1.1, which MIN_COUNT at 0 leaves as they were, and the MIN_COUNT cases. eco-model-test runs the patched
# model's unit tests. Each has a fault target that must fail: the cases from a model whose MIN_COUNT comes out of
# reset at 4, and the unit tests on a model that sends an event only when its count exceeds MIN_COUNT.

ECO_CASES := $(ECO)/cases
ECO_MODEL_FAULTS := $(ECO)/model-faults

.PHONY: eco-cases-check eco-cases-check-fault eco-model-test eco-model-test-fault

eco-cases-check: $(ECO_SRC)/.applied
	@rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)
	$(PYTHON) $(ECO_SRC)/model/make_cases.py --out $(ECO_CASES) --compare tests/cases > $(ECO_CASES)/make_cases.log 2>&1 \
	    || { grep '^compare:' $(ECO_CASES)/make_cases.log || tail -5 $(ECO_CASES)/make_cases.log; \
	         echo "eco-cases-check: FAIL"; exit 1; }
	@grep '^compare:' $(ECO_CASES)/make_cases.log
	@echo "eco-cases-check: every case file equals the model's"

eco-model-test: $(ECO_SRC)/.applied
	$(PYTHON) $(ECO_SRC)/model/test_model.py

# Copy the patched model and change one line of it: name, sed expression
define eco_model_fault
	@rm -rf $(ECO_MODEL_FAULTS)/$(1) && mkdir -p $(ECO_MODEL_FAULTS)/$(1)/cases
	@cp $(ECO_SRC)/model/*.py $(ECO_MODEL_FAULTS)/$(1)/
	sed -i '$(2)' $(ECO_MODEL_FAULTS)/$(1)/pipit_model.py
	@if cmp -s $(ECO_SRC)/model/pipit_model.py $(ECO_MODEL_FAULTS)/$(1)/pipit_model.py; then \
	    echo "$(1): FAIL the model was not changed"; exit 1; fi
endef

eco-cases-check-fault: $(ECO_SRC)/.applied
	$(call eco_model_fault,reset_min_count,s/^    min_count: int = 0$$/    min_count: int = 4/)
	@if $(PYTHON) $(ECO_MODEL_FAULTS)/reset_min_count/make_cases.py --out $(ECO_MODEL_FAULTS)/reset_min_count/cases \
	    --compare tests/cases > $(ECO_MODEL_FAULTS)/reset_min_count/make_cases.log 2>&1; \
	then echo "eco-cases-check-fault: FAIL the cases of a model with MIN_COUNT 4 after reset were passed"; exit 1; \
	else grep '^compare:' $(ECO_MODEL_FAULTS)/reset_min_count/make_cases.log | grep -c 'differs' \
	        | xargs printf 'eco-cases-check-fault: %s case files differ\n'; \
	    grep '^compare: .* faults' $(ECO_MODEL_FAULTS)/reset_min_count/make_cases.log \
	        || { echo "eco-cases-check-fault: FAIL the generator stopped before the comparison"; exit 1; }; \
	    echo "eco-cases-check-fault: the model with MIN_COUNT 4 after reset was caught"; fi

eco-model-test-fault: $(ECO_SRC)/.applied
	$(call eco_model_fault,count_above,s/return event.count >= min_count/return event.count > min_count/)
	@if $(PYTHON) $(ECO_MODEL_FAULTS)/count_above/test_model.py > $(ECO_MODEL_FAULTS)/count_above/test.log 2>&1; \
	then echo "eco-model-test-fault: FAIL the tests passed a rule that sends only counts above MIN_COUNT"; exit 1; \
	else grep '^FAIL' $(ECO_MODEL_FAULTS)/count_above/test.log; tail -1 $(ECO_MODEL_FAULTS)/count_above/test.log; \
	    echo "eco-model-test-fault: the rule that sends only counts above MIN_COUNT was caught"; fi
