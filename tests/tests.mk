ifndef SIMULATE
include tools/tools.mk
endif

FLOW_DIR ?= build/flow
TESTS_DIR ?= build/tests
MACRO_MODELS := $(wildcard rtl/models/*.sv)
TEST_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	$(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv
# every netlist of the layout, so that a missing one fails the checks
NETLISTS ?= $(FLOW_DIR)/scan_stitch.v $(FLOW_DIR)/place.v $(FLOW_DIR)/finish.v

.PHONY: scan_shift scan_shift_broken scan_description_broken reset_x reset_x_broken

# cell models
# The kit has models of its RVT cells alone. The LVT and SLVT cells have the same functions, so
# each file is copied under their names.
KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
CELL_MODELS := $(foreach vt,L SL,$(addprefix $(TESTS_DIR)/cells/$(vt)_,$(notdir $(KIT_MODELS))))
$(TESTS_DIR)/cells/L_%.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@
$(TESTS_DIR)/cells/SL_%.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# scan shift on the stitched netlist and on every later one that exists
# The chains are stitched by location after global placement and stitched again by clock leaf once the
# tree stands, so the netlists before the tree are shifted against a description of their own, and the
# routed one against the description that the views release.
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains_cts.json
PLACED_CHAINS ?= $(FLOW_DIR)/scan_chains.json
VIEWS_DIR ?= build/views
SCAN_DESCRIPTION ?= $(VIEWS_DIR)/sulafat_comp_scan.txt
PLACED_NETLISTS := $(filter-out $(lastword $(NETLISTS)),$(NETLISTS))
placed_description = $(TESTS_DIR)/scan/description_$(basename $(notdir $(1))).txt
scan_run = python3 tests/scan/scan_shift.py --netlist $(1) --description $(2) --cells $(CELL_MODELS) \
	--macros $(MACRO_MODELS) --work $(TESTS_DIR)/scan$(3) --simulator "$(SIMULATE) $(SIM_NETLIST)"

$(TESTS_DIR)/scan/description_%.txt: $(FLOW_DIR)/%.v $(PLACED_CHAINS) constraints/shift.sdc views/scan_description.py
	@mkdir -p $(@D)
	python3 views/scan_description.py --netlist $< --chains $(PLACED_CHAINS) --shift-sdc constraints/shift.sdc \
		--models $(KIT_MODELS) $(MACRO_MODELS) --source $(<:.v=.odb) --out $@

scan_shift: $(CELL_MODELS) $(SCAN_DESCRIPTION) $(foreach netlist,$(PLACED_NETLISTS),$(call placed_description,$(netlist)))
	@failed=0; \
	$(foreach netlist,$(PLACED_NETLISTS),$(call scan_run,$(netlist),$(call placed_description,$(netlist))) || failed=1;) \
	$(call scan_run,$(lastword $(NETLISTS)),$(SCAN_DESCRIPTION)) || failed=1; \
	exit $$failed

# the same check must fail on a copy with two scan inputs of chain 3 swapped
scan_shift_broken: $(CELL_MODELS) $(SCAN_DESCRIPTION)
	@mkdir -p $(TESTS_DIR)/scan
	python3 tests/scan/break_chain.py --netlist $(lastword $(NETLISTS)) --chains $(SCAN_CHAINS) --chain 3 \
		--out $(TESTS_DIR)/scan/broken_chain.v
	@if $(call scan_run,$(TESTS_DIR)/scan/broken_chain.v,$(SCAN_DESCRIPTION)); then echo "scan shift passed a broken chain"; exit 1; \
	else echo "scan shift caught the broken chain"; fi

# and on the right netlist with a description in which one stage of chain 5 has the wrong inversion
scan_description_broken: $(CELL_MODELS) $(SCAN_DESCRIPTION)
	@mkdir -p $(TESTS_DIR)/scan
	python3 tests/scan/break_description.py --description $(SCAN_DESCRIPTION) --chain 5 \
		--out $(TESTS_DIR)/scan/broken_description.txt
	@if $(call scan_run,$(lastword $(NETLISTS)),$(TESTS_DIR)/scan/broken_description.txt,/broken_description); then \
		echo "scan shift passed a wrong description"; exit 1; \
	else echo "scan shift caught the wrong description"; fi

# four-state reset runs of the RTL, then of each netlist in functional mode
reset_x: $(CELL_MODELS)
	@failed=0; \
	echo "== rtl"; \
	SIMULATE="$(SIMULATE) $(SIM_NO_ASSERT)" tests/reset/reset_x.sh $(TESTS_DIR)/reset/rtl $(TEST_RTL) \
		tests/reset/gate_bind.sv || failed=1; \
	for netlist in $(NETLISTS); do \
		name=$$(basename $$netlist .v); echo "== $$name"; \
		SIMULATE="$(SIMULATE) $(SIM_NO_ASSERT) $(SIM_NETLIST)" tests/reset/reset_x.sh $(TESTS_DIR)/reset/$$name \
			$(CELL_MODELS) $(MACRO_MODELS) $$netlist || failed=1; \
	done; exit $$failed

# the same runs must fail on a copy of the RTL whose refill leaves frame_active out of the reset
BROKEN_RTL := $(TESTS_DIR)/reset/broken_rtl
reset_x_broken:
	@rm -rf $(BROKEN_RTL) && mkdir -p $(BROKEN_RTL)
	@cp $(TEST_RTL) $(BROKEN_RTL)/
	@sed -i "/^ *frame_active <= 1'b0;$$/d" $(BROKEN_RTL)/row_refill.sv
	@! cmp -s rtl/row_refill.sv $(BROKEN_RTL)/row_refill.sv || { echo "the reset to remove was not found"; exit 1; }
	@diff rtl/row_refill.sv $(BROKEN_RTL)/row_refill.sv || true
	@if SIMULATE="$(SIMULATE) $(SIM_NO_ASSERT)" tests/reset/reset_x.sh $(TESTS_DIR)/reset/broken \
		$(addprefix $(BROKEN_RTL)/,$(notdir $(TEST_RTL))) tests/reset/gate_bind.sv; \
	then echo "reset check passed a missing reset"; exit 1; else echo "reset check caught the missing reset"; fi
