VIEWS_DIR ?= build/views
VIEW_CORNERS := SS TT FF
VIEW_LIMIT_PS := 10
export VIEWS_BUILD := $(VIEWS_DIR)
STA ?= sta -no_splash -exit

# the furthest layout stage built, with the flow's own extraction
# The views are made before the sign-off, which compares them with the committed copies, so they
# read the flow's parasitics. VIEW_PARASITICS names a folder of SS, TT and FF SPEF to use instead,
# read when they are newer than the database. The hand-off SPEF are sign-off's.
VIEW_STAGES := place cts shift_hold global_route route eco scan_hold finish
VIEW_DB ?= $(lastword $(wildcard $(foreach stage,$(VIEW_STAGES),$(FLOW_DIR)/$(stage).odb)))
SIGNOFF_PARASITICS ?= build/signoff/sulafat_comp/parasitics
VIEW_PARASITICS ?=
signoff_spef = $(if $(VIEW_PARASITICS),$(wildcard $(VIEW_PARASITICS)/$(1).spef))
VIEW_SCRIPTS := views/libraries.tcl views/constraints.tcl constraints/func.sdc constraints/common.sdc

.PHONY: views check_views check_pair check_neighbour_load views_force release_views check_handoff_sdc check_handoff_sdc_broken

# The views follow the database through a stamp of its name, size and date, never through the flow's
# own rules, so that making a view never starts a layout stage.
VIEW_STAMP := $(VIEWS_DIR)/stamps/database.txt
$(VIEW_STAMP): views_force
	@mkdir -p $(dir $@)
	@test -f "$(VIEW_DB)" || { echo "views: no layout database in $(FLOW_DIR)"; exit 1; }
	@ls -l --time-style=full-iso $(VIEW_DB) $(wildcard $(VIEW_DB:.odb=.spef) $(if $(VIEW_PARASITICS),$(VIEW_PARASITICS)/*.spef)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SDC_MODES := func shift
SDC_CORNERS := $(VIEW_CORNERS)
HANDOFF_SDC := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(VIEWS_DIR)/sulafat_comp_$(mode)_$(corner).sdc))
views: $(VIEWS_DIR)/sulafat_comp.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sulafat_comp_$(corner).lib) \
	$(SCAN_DESCRIPTION) $(HANDOFF_SDC)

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

# model port timing and clock insertion against the block at each corner
# A table that can't be made is left missing, and the comparison fails on it. Insertion is compared
# at an ideal edge and at 40 ps, within the 25 to 50 ps that a BUFx4 gives into the ring_clk pin from
# FF to SS.
INSERTION_CLOCKS := clk ring_clk
INSERTION_SLEWS_PS := 0 40
$(VIEWS_DIR)/check/ports_%.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sulafat_comp_$(corner).lib) views/port_timing.tcl views/netlists.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	-VIEW_CORNER=$(firstword $(subst _, ,$*)) CHECK_SIDE=$(lastword $(subst _, ,$*)) \
		CHECK_CLOCKS="$(INSERTION_CLOCKS)" CHECK_SLEWS="$(INSERTION_SLEWS_PS)" \
		CHECK_SPEF=$(VIEWS_DIR)/sulafat_comp_$(firstword $(subst _, ,$*)).spef $(STA) views/port_timing.tcl \
		> $(VIEWS_DIR)/logs/ports_$*.log 2>&1 || { rm -f $@; tail -5 $(VIEWS_DIR)/logs/ports_$*.log; }

check_views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/check/ports_$(corner)_block.txt $(VIEWS_DIR)/check/ports_$(corner)_model.txt)
	tclsh views/compare_ports.tcl $(VIEWS_DIR)/check $(VIEW_LIMIT_PS) "$(INSERTION_CLOCKS)" "$(INSERTION_SLEWS_PS)" $(VIEW_CORNERS)

# the abutted pair through the models and flat, setup at SS and hold at FF, the block's own paths
# alone and inside the flat pair, and each abutted output's load against the neighbour's pin
check_pair: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sulafat_comp_$(corner).lib) views/pair_timing.tcl views/netlists.tcl \
		views/link_spef.py views/neighbour_load.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@status=0; \
	for run in model:SS model:FF flat:SS flat:FF alone:SS alone:FF; do \
		source=$${run%%:*}; corner=$${run##*:}; \
		PAIR_SOURCE=$$source VIEW_CORNER=$$corner PAIR_SPEF=$(VIEWS_DIR)/sulafat_comp_$$corner.spef $(STA) views/pair_timing.tcl \
			> $(VIEWS_DIR)/logs/pair_$${source}_$$corner.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL) pair" $(VIEWS_DIR)/logs/pair_$${source}_$$corner.log || { echo "FAIL pair $$source $$corner: no verdict"; status=1; }; \
	done; \
	tclsh views/pair_summary.tcl $(foreach run,model_SS model_FF flat_SS flat_FF alone_SS alone_FF,$(VIEWS_DIR)/logs/pair_$(run).log) || status=1; \
	$(NEIGHBOUR_LOAD) || status=1; \
	exit $$status

NEIGHBOUR_LOAD = tclsh views/neighbour_load.tcl constraints/func.sdc $(VIEWS_DIR)/sulafat_comp.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sulafat_comp_$(corner).lib)
check_neighbour_load: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sulafat_comp_$(corner).lib) views/neighbour_load.tcl
	$(NEIGHBOUR_LOAD)

# scan chain description, from the latest netlist and the layout's chain list
SCAN_NETLIST ?= $(lastword $(NETLISTS))
$(SCAN_DESCRIPTION): $(SCAN_NETLIST) $(SCAN_CHAINS) constraints/shift.sdc views/scan_description.py
	python3 views/scan_description.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --shift-sdc constraints/shift.sdc \
		--models $(KIT_MODELS) $(MACRO_MODELS) --source $(SCAN_NETLIST:.v=.odb) --out $@

# hand-off constraints
# Each mode's constraints are timed on the routed block at every corner of the models, which gives
# the early and late arrival at each clock's reference register there, and are then written out for
# that corner with those arrivals at the ports.
SDC_LIMIT_PS := 0.1
time_sdc = rm -f $(5); SDC_MODE=$(1) VIEW_CORNER=$(2) SDC_SIDE=$(3) SDC_FILE=$(4) CHECK_SPEF=$(VIEWS_DIR)/sulafat_comp_$(2).spef \
	$(STA) views/sdc_timing.tcl > $(VIEWS_DIR)/logs/sdc_$(1)_$(2)_$(3).log 2>&1 || { tail -5 $(VIEWS_DIR)/logs/sdc_$(1)_$(2)_$(3).log; exit 1; }

define sdc_timing
$(VIEWS_DIR)/sdc/timing_$(1)_$(2)_project.txt $(VIEWS_DIR)/sdc/arrival_$(1)_$(2).txt &: constraints/$(1).sdc \
		constraints/common.sdc views/sdc_timing.tcl $(VIEWS_DIR)/sulafat_comp_$(2).lib $(VIEWS_DIR)/sulafat_comp_SS.lib
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/sdc
	$$(call time_sdc,$(1),$(2),project,constraints/$(1).sdc,$(VIEWS_DIR)/sdc/arrival_$(1)_$(2).txt $(VIEWS_DIR)/sdc/timing_$(1)_$(2)_project.txt)
$(VIEWS_DIR)/sulafat_comp_$(1)_$(2).sdc: $(VIEWS_DIR)/sdc/arrival_$(1)_$(2).txt views/handoff_sdc.tcl constraints/$(1).sdc \
		constraints/common.sdc
	tclsh views/handoff_sdc.tcl constraints/$(1).sdc $(2) $(VIEWS_DIR)/sdc/arrival_$(1)_$(2).txt $$(VIEW_DB) $$@
$(VIEWS_DIR)/sdc/timing_$(1)_$(2)_handoff.txt: $(VIEWS_DIR)/sulafat_comp_$(1)_$(2).sdc views/sdc_timing.tcl
	$$(call time_sdc,$(1),$(2),handoff,$(VIEWS_DIR)/sulafat_comp_$(1)_$(2).sdc,$$@)
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(eval $(call sdc_timing,$(mode),$(corner)))))

# the routed block's worst slacks per path group and per port, setup and hold at every corner, under
# the project's constraints and under the hand-off's of that corner
sdc_tables = $(foreach corner,$(SDC_CORNERS),$(VIEWS_DIR)/sdc/timing_$(1)_$(corner)_project.txt $(VIEWS_DIR)/sdc/timing_$(1)_$(corner)_handoff.txt)
check_handoff_sdc: $(foreach mode,$(SDC_MODES),$(call sdc_tables,$(mode)))
	@status=0; for mode in $(SDC_MODES); do for corner in $(SDC_CORNERS); do \
		tclsh views/compare_sdc.tcl "$$mode $$corner" $(SDC_LIMIT_PS) $(VIEWS_DIR)/sdc/timing_$${mode}_$${corner}_project.txt \
			$(VIEWS_DIR)/sdc/timing_$${mode}_$${corner}_handoff.txt || status=1; \
	done; done; exit $$status

# the same comparison must fail on a hand-off copy whose first maximum output delay is 10 ps larger
ALTERED_SDC := $(VIEWS_DIR)/sdc/altered_func_SS.sdc
check_handoff_sdc_broken: $(VIEWS_DIR)/sdc/timing_func_SS_project.txt $(VIEWS_DIR)/sulafat_comp_func_SS.sdc
	awk '!done && /^set_output_delay/ { for (i = 1; i < NF; i++) if ($$i == "-max") { $$(i + 1) = sprintf("%.3f", $$(i + 1) + 10); done = 1 } } { print }' \
		$(VIEWS_DIR)/sulafat_comp_func_SS.sdc > $(ALTERED_SDC)
	@! diff $(VIEWS_DIR)/sulafat_comp_func_SS.sdc $(ALTERED_SDC) || { echo "no output delay to alter"; exit 1; }
	@$(call time_sdc,func,SS,altered,$(ALTERED_SDC),$(VIEWS_DIR)/sdc/timing_func_SS_altered.txt)
	@if tclsh views/compare_sdc.tcl "altered func SS" $(SDC_LIMIT_PS) $(VIEWS_DIR)/sdc/timing_func_SS_project.txt \
		$(VIEWS_DIR)/sdc/timing_func_SS_altered.txt; \
	then echo "the comparison passed an altered output delay"; exit 1; else echo "the comparison caught the altered output delay"; fi

# commit-ready copies of the released views
RELEASE_DIR := handoff
RELEASED_VIEWS := sulafat_comp.lef $(foreach corner,$(VIEW_CORNERS),sulafat_comp_$(corner).lib) \
	$(notdir $(SCAN_DESCRIPTION) $(HANDOFF_SDC))
# Hand-off SDCs that are no longer built are removed, so that the committed set follows the corners.
STALE_SDC = $(filter-out $(addprefix $(RELEASE_DIR)/,$(RELEASED_VIEWS)),$(wildcard $(RELEASE_DIR)/sulafat_comp_*.sdc))
release_views: views
	@! grep -l -E "(^|[^A-Za-z0-9_.])/(var|work|tmp|home|opt|root)/" $(addprefix $(VIEWS_DIR)/,$(RELEASED_VIEWS)) || \
		{ echo "release_views: an absolute path in the files above"; exit 1; }
	@mkdir -p $(RELEASE_DIR)
	$(if $(STALE_SDC),rm -f $(STALE_SDC))
	cp $(addprefix $(VIEWS_DIR)/,$(RELEASED_VIEWS)) $(RELEASE_DIR)/
