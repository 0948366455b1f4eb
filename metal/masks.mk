# Mask list of release 1.4 against release 1.3

MASK_BEFORE ?= $(BUILD)/spares/flow/11_gds.gds
MASK_AFTER ?= $(BUILD)/metal/flow/11_gds.gds
MASK_OUT ?= $(BUILD)/metal/handoff/masks.rst
MASKS := $(BUILD)/metal/masks
MASK_CASES := $(BUILD)/metal/mask-cases
MASK_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
MASK_LIST = $(MASK_PYTHON) scripts/mask_list.py
# Activ fill, placed only through a cell in the top cell
MASK_FAULT_LAYER ?= 1/22

.PHONY: metal-mask-list metal-mask-list-fault metal-mask-list-cases

metal-mask-list:
	@mkdir -p $(MASKS)
	$(MASK_LIST) --before $(MASK_BEFORE) --after $(MASK_AFTER) --out $(MASK_OUT) 2>&1 | tee $(MASKS)/mask_list.log

# Run the list on a pair that must pass: $(1) before, $(2) after, $(3) output stem, $(4) target name
define mask_list_passes
	@$(MASK_LIST) --before $(1) --after $(2) --out $(3).rst > $(3).log 2>&1 \
	    || { cat $(3).log; echo "$(4): FAIL the list failed on $(notdir $(1)) and $(notdir $(2))"; exit 1; }
	@tail -2 $(3).log
endef

# Run the list on a pair that must fail with exit status 1 and one FAIL line: $(5) is what that line must hold
define mask_list_fails
	@status=0; $(MASK_LIST) --before $(1) --after $(2) --out $(3).rst > $(3).log 2>&1 || status=$$?; \
	lines=$$(grep -c '^mask_list: FAIL' $(3).log); \
	if [ $$status -eq 0 ]; then cat $(3).log; echo "$(4): FAIL the list passed $(notdir $(1)) and $(notdir $(2))"; exit 1; fi; \
	if [ $$lines -ne 1 ] || ! grep -q '^mask_list: FAIL $(5)' $(3).log; then \
	    cat $(3).log; echo "$(4): FAIL the list failed without its own fault ($(5))"; exit 1; fi; \
	grep '^mask_list: FAIL' $(3).log
endef

# The list must pass release 1.3 against itself and fail a copy with one Activ fill shape moved by 2.5 um
metal-mask-list-fault:
	@mkdir -p $(MASKS)
	$(MASK_PYTHON) tests/cases/metal/move_shape.py --layer $(MASK_FAULT_LAYER) --shift 2.5 $(MASK_BEFORE) \
	    $(MASKS)/moved.gds | tee $(MASKS)/moved_gds.log
	$(call mask_list_passes,$(MASK_BEFORE),$(MASK_BEFORE),$(MASKS)/same,$@)
	$(call mask_list_fails,$(MASK_BEFORE),$(MASKS)/moved.gds,$(MASKS)/moved,$@,base layer .* ($(MASK_FAULT_LAYER)) differs)
	@echo "$@: the moved $(MASK_FAULT_LAYER) shape was caught"

# The small layouts of tests/cases/metal, for continuous integration
metal-mask-list-cases:
	@rm -rf $(MASK_CASES) && mkdir -p $(MASK_CASES)
	$(MASK_PYTHON) tests/cases/metal/make_gds.py $(MASK_CASES)
	$(call mask_list_passes,$(MASK_CASES)/base.gds,$(MASK_CASES)/metal.gds,$(MASK_CASES)/metal,$@)
	@changed=$$(grep ': changed' $(MASK_CASES)/metal.log | cut -d' ' -f3 | tr '\n' ' '); \
	if [ "$$changed" != "10/0 19/0 " ]; then \
	    echo "$@: FAIL the metal change showed on '$$changed', not on 10/0 and 19/0"; exit 1; fi
	@$(MASK_LIST) --before $(MASK_CASES)/base.gds --after $(MASK_CASES)/metal.gds --out $(MASK_CASES)/tiled.rst \
	    --threads 1 --tile 3 > $(MASK_CASES)/tiled.log 2>&1 || { cat $(MASK_CASES)/tiled.log; exit 1; }
	@cmp $(MASK_CASES)/metal.rst $(MASK_CASES)/tiled.rst \
	    || { echo "$@: FAIL the list depends on the tiles and threads"; exit 1; }
	$(call mask_list_fails,$(MASK_CASES)/base.gds,$(MASK_CASES)/moved.gds,$(MASK_CASES)/moved,$@,base layer Activ.drawing (1/0) differs)
	$(call mask_list_fails,$(MASK_CASES)/base.gds,$(MASK_CASES)/absent.gds,$(MASK_CASES)/absent,$@,.*absent.gds does not exist)
	$(call mask_list_fails,$(MASK_CASES)/base.gds,tests/cases/metal/make_gds.py,$(MASK_CASES)/unreadable,$@,cannot read)
	$(call mask_list_fails,$(MASK_CASES)/empty.gds,$(MASK_CASES)/empty.gds,$(MASK_CASES)/empty,$@,neither file holds a layer)
	@status=0; $(MASK_LIST) --before $(MASK_CASES)/base.gds --after $(MASK_CASES)/metal.gds --top pipit_chip \
	    --out $(MASK_CASES)/top.rst > $(MASK_CASES)/top.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'FAIL .* has no cell pipit_chip' $(MASK_CASES)/top.log; then \
	    cat $(MASK_CASES)/top.log; echo "$@: FAIL a missing top cell was not caught"; exit 1; fi; \
	grep FAIL $(MASK_CASES)/top.log
	@echo "$@: the metal change passed and each bad input failed with its own fault"
