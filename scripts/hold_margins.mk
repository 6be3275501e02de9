ifndef PNR
include tools/tools.mk
endif

PYTHON ?= python3
BUILD ?= build
FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views

# hold at each repair stage against the final block on the sign-off's extraction
# With HOLD_MARGIN_SPEF=$(FLOW_DIR)/eco.spef and HOLD_MARGIN_STAGES=eco, both sides read the same
# parasitics, and what is left is the difference between the router's timer and the sign-off's.
HOLD_MARGIN_DIR ?= $(BUILD)/hold_margins
HOLD_MARGIN_STAGES ?= cts shift_hold global_route route eco scan_hold
HOLD_MARGIN_SPEF ?= $(VIEWS_DIR)/parasitics/FF.spef
HOLD_MARGIN_NEAR_PS ?= 20
HOLD_MARGIN_THREADS ?= 4

.PHONY: hold_margins hold_margins_force

# The stage databases and the parasitics are read where they stand, never made through the flow's
# own rules, so a missing one fails the measurement instead of starting a layout stage.
$(HOLD_MARGIN_DIR)/stage_%.tsv: THREADS = $(HOLD_MARGIN_THREADS)
$(HOLD_MARGIN_DIR)/stage_%.tsv: scripts/stage_hold.tcl hold_margins_force
	@mkdir -p $(HOLD_MARGIN_DIR)/logs
	HOLD_STAGE=$* HOLD_TABLE=$@ HOLD_CELLS=$(HOLD_MARGIN_DIR)/cells_$*.tsv $(PNR) scripts/stage_hold.tcl \
		> $(HOLD_MARGIN_DIR)/logs/stage_$*.log 2>&1 || { rm -f $@; tail -20 $(HOLD_MARGIN_DIR)/logs/stage_$*.log; exit 1; }

$(HOLD_MARGIN_DIR)/final_FF.tsv: scripts/final_hold.tcl hold_margins_force
	@mkdir -p $(HOLD_MARGIN_DIR)/logs
	VIEWS_BUILD=$(HOLD_MARGIN_DIR) VIEW_CORNER=FF HOLD_NETLIST=$(FLOW_DIR)/finish.v HOLD_SPEF=$(HOLD_MARGIN_SPEF) \
		HOLD_TABLE=$@ HOLD_CELLS=$(HOLD_MARGIN_DIR)/cells_final.tsv $(TIMER) scripts/final_hold.tcl \
		> $(HOLD_MARGIN_DIR)/logs/final_FF.log 2>&1 || { rm -f $@; tail -20 $(HOLD_MARGIN_DIR)/logs/final_FF.log; exit 1; }

hold_margins: $(foreach stage,$(HOLD_MARGIN_STAGES),$(HOLD_MARGIN_DIR)/stage_$(stage).tsv) $(HOLD_MARGIN_DIR)/final_FF.tsv
	@$(PYTHON) scripts/hold_margins.py --final $(HOLD_MARGIN_DIR)/final_FF.tsv --final-cells $(HOLD_MARGIN_DIR)/cells_final.tsv \
		--parasitics $(HOLD_MARGIN_SPEF) --dir $(HOLD_MARGIN_DIR) --near $(HOLD_MARGIN_NEAR_PS) $(HOLD_MARGIN_STAGES) \
		> $(HOLD_MARGIN_DIR)/margins.txt; status=$$?; cat $(HOLD_MARGIN_DIR)/margins.txt; exit $$status
