# Release 1.4 detail picture

METAL_PICTURE_DEF ?= $(METAL_FLOW)/10_final.def
METAL_PICTURE_SHAPES ?= $(METAL_FLOW)/metal_changed_shapes.tsv
METAL_PICTURE_USED ?= $(METAL_FLOW)/used.txt
METAL_PICTURE_GATES ?= $(foreach lane,0 1,u_core.u_lane$(lane).u_decision.u_event_gate.u_cell)
METAL_PICTURE_OUT ?= doc/metal_detail.png
METAL_PICTURE_LOG = $(METAL)/picture.log
METAL_PICTURE_FAULT = $(METAL)/picture-fault
METAL_PICTURE = $(or $(PYTHON_EXE),python3) metal/change_picture.py --def $(METAL_PICTURE_DEF) --lef $(LAYOUT_LEFS) \
    --gate $(METAL_PICTURE_GATES)

.PHONY: metal-picture metal-picture-fault

# Draw both lanes' changed nets, used spares and clock gates
metal-picture:
	@mkdir -p $(METAL) $(dir $(METAL_PICTURE_OUT))
	$(METAL_PICTURE) --shapes $(METAL_PICTURE_SHAPES) --used $(METAL_PICTURE_USED) --out $(METAL_PICTURE_OUT) \
	    > $(METAL_PICTURE_LOG) 2>&1 || { cat $(METAL_PICTURE_LOG); exit 1; }
	@grep '^change_picture:' $(METAL_PICTURE_LOG)

# Run the picture on one bad input and pass only if it stops with the expected message
define metal_picture_refuses
	@if $(METAL_PICTURE) $(1) --out $(METAL_PICTURE_FAULT)/$(2).png > $(METAL_PICTURE_FAULT)/$(2).log 2>&1; then \
	    echo "metal-picture-fault: $(2): the picture was drawn"; exit 1; fi
	@grep -q 'change_picture: FAIL .*$(3)' $(METAL_PICTURE_FAULT)/$(2).log || { cat $(METAL_PICTURE_FAULT)/$(2).log; \
	    echo "metal-picture-fault: $(2): stopped for another reason"; exit 1; }
	@echo "metal-picture-fault: $(2): $$(grep -o 'FAIL.*' $(METAL_PICTURE_FAULT)/$(2).log)"
endef

# Bad inputs: no shapes file, an empty one, an unread line, a spare and a gate that the layout lacks
metal-picture-fault:
	@mkdir -p $(METAL_PICTURE_FAULT) && rm -f $(METAL_PICTURE_FAULT)/absent.tsv
	@: > $(METAL_PICTURE_FAULT)/empty.tsv
	@{ head -3 $(METAL_PICTURE_SHAPES); printf 'spare_g27_tie_4\tMetal2\t10 20\n'; } > $(METAL_PICTURE_FAULT)/unread.tsv
	@{ cat $(METAL_PICTURE_USED); echo spare_g99_buf_4_0; } > $(METAL_PICTURE_FAULT)/used.txt
	$(call metal_picture_refuses,--shapes $(METAL_PICTURE_FAULT)/absent.tsv --used $(METAL_PICTURE_USED),absent,absent.tsv is missing)
	$(call metal_picture_refuses,--shapes $(METAL_PICTURE_FAULT)/empty.tsv --used $(METAL_PICTURE_USED),empty,holds no shapes)
	$(call metal_picture_refuses,--shapes $(METAL_PICTURE_FAULT)/unread.tsv --used $(METAL_PICTURE_USED),unread,unread.tsv:4: not net)
	$(call metal_picture_refuses,--shapes $(METAL_PICTURE_SHAPES) --used $(METAL_PICTURE_FAULT)/used.txt,spare,used spare spare_g99_buf_4_0 is not in)
	$(call metal_picture_refuses,--shapes $(METAL_PICTURE_SHAPES) --used $(METAL_PICTURE_USED) --gate u_core.u_lane2.u_decision.u_event_gate.u_cell,gate,clock gate u_core.u_lane2.u_decision.u_event_gate.u_cell is not in)
