VIEWS_DIR ?= build/views
VIEW_CORNERS := SS TT FF
VIEW_LIMIT_PS := 10
export VIEWS_BUILD := $(VIEWS_DIR)
STA ?= sta -no_splash -exit

# the furthest layout stage built, and sign-off's parasitics, read when they are newer than it
VIEW_STAGES := place cts shift_hold global_route route eco finish
VIEW_DB ?= $(lastword $(wildcard $(foreach stage,$(VIEW_STAGES),$(FLOW_DIR)/$(stage).odb)))
SIGNOFF_PARASITICS ?= build/signoff/sulafat_comp/parasitics
signoff_spef = $(wildcard $(SIGNOFF_PARASITICS)/$(1).spef)
VIEW_SCRIPTS := views/libraries.tcl views/constraints.tcl constraints/func.sdc constraints/common.sdc

.PHONY: views check_views check_pair views_force

# The views follow the database through a stamp of its name, size and date, never through the flow's
# own rules, so that making a view never starts a layout stage.
VIEW_STAMP := $(VIEWS_DIR)/stamps/database.txt
$(VIEW_STAMP): views_force
	@mkdir -p $(dir $@)
	@test -f "$(VIEW_DB)" || { echo "views: no layout database in $(FLOW_DIR)"; exit 1; }
	@ls -l --time-style=full-iso $(VIEW_DB) $(wildcard $(VIEW_DB:.odb=.spef) $(SIGNOFF_PARASITICS)/*.spef) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views: $(VIEWS_DIR)/sulafat_comp.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sulafat_comp_$(corner).lib)

$(VIEWS_DIR)/sulafat_comp.lef: $(VIEW_STAMP) views/abstract.tcl views/libraries.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_DB=$(VIEW_DB) $(PNR) views/abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }
	@grep "^abstract:" $(VIEWS_DIR)/logs/abstract.log

# one corner a session, or the fast model takes the slow clock-to-output
$(VIEWS_DIR)/sulafat_comp_%.lib: $(VIEW_STAMP) views/timing_model.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_CORNER=$* VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(call signoff_spef,$*) VIEW_STAGE_SPEF=$(VIEW_DB:.odb=.spef) \
		$(PNR) views/timing_model.tcl \
		> $(VIEWS_DIR)/logs/timing_model_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/timing_model_$*.log; exit 1; }
	@grep -A2 "^timing model" $(VIEWS_DIR)/logs/timing_model_$*.log

$(VIEWS_DIR)/sulafat_comp.lef $(VIEWS_DIR)/sulafat_comp_%.lib: THREADS = 4

# model port timing against the block at each corner
# A table that can't be made is left missing, and the comparison fails on it.
$(VIEWS_DIR)/check/ports_%.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sulafat_comp_$(corner).lib) views/port_timing.tcl views/netlists.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	-VIEW_CORNER=$(firstword $(subst _, ,$*)) CHECK_SIDE=$(lastword $(subst _, ,$*)) \
		CHECK_SPEF=$(VIEWS_DIR)/sulafat_comp_$(firstword $(subst _, ,$*)).spef $(STA) views/port_timing.tcl \
		> $(VIEWS_DIR)/logs/ports_$*.log 2>&1 || { rm -f $@; tail -5 $(VIEWS_DIR)/logs/ports_$*.log; }

check_views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/check/ports_$(corner)_block.txt $(VIEWS_DIR)/check/ports_$(corner)_model.txt)
	tclsh views/compare_ports.tcl $(VIEWS_DIR)/check $(VIEW_LIMIT_PS) $(VIEW_CORNERS)

# the abutted pair through the models and flat, setup at SS and hold at FF
check_pair: $(VIEWS_DIR)/sulafat_comp_SS.lib $(VIEWS_DIR)/sulafat_comp_FF.lib views/pair_timing.tcl views/netlists.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@status=0; \
	for run in model:SS model:FF flat:SS flat:FF; do \
		source=$${run%%:*}; corner=$${run##*:}; \
		PAIR_SOURCE=$$source VIEW_CORNER=$$corner PAIR_SPEF=$(VIEWS_DIR)/sulafat_comp_$$corner.spef $(STA) views/pair_timing.tcl \
			> $(VIEWS_DIR)/logs/pair_$${source}_$$corner.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL) pair" $(VIEWS_DIR)/logs/pair_$${source}_$$corner.log || { echo "FAIL pair $$source $$corner: no verdict"; status=1; }; \
	done; \
	tclsh views/pair_summary.tcl $(foreach run,model_SS model_FF flat_SS flat_FF,$(VIEWS_DIR)/logs/pair_$(run).log); \
	exit $$status
