VIEWS_DIR ?= build/views
VIEW_CORNERS := SS TT FF
VIEW_LIMIT_PS := 10
export VIEWS_BUILD := $(VIEWS_DIR)

# the furthest layout stage built
# The views are made before the sign-off, which compares them with the committed copies. A routed
# block's views are built on the sign-off's extraction, made again here from the routed DEF
# (EXTRACTION_DIR below), since the flow's own reads about 7% more wire capacitance and moved the
# models' ports by up to 24 ps against the parasitics that ship. An unrouted stage's views read the
# flow's estimates.
VIEW_STAGES := place cts shift_hold global_route route eco scan_hold finish
VIEW_DB ?= $(lastword $(wildcard $(foreach stage,$(VIEW_STAGES),$(FLOW_DIR)/$(stage).odb)))
SIGNOFF_PARASITICS ?= build/signoff/sulafat_comp/parasitics
EXTRACTION_DIR := $(VIEWS_DIR)/parasitics
VIEW_PARASITICS ?= $(if $(filter %/finish.odb,$(VIEW_DB)),$(EXTRACTION_DIR))
signoff_spef = $(if $(VIEW_PARASITICS),$(VIEW_PARASITICS)/$(1).spef)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(call signoff_spef,$(corner)))
VIEW_SCRIPTS := views/libraries.tcl views/constraints.tcl constraints/func.sdc constraints/common.sdc

.PHONY: views view_parasitics check_views check_pair check_views_signoff check_pair_signoff check_neighbour_load views_force release_views check_handoff_sdc check_handoff_sdc_broken

# The views follow the database through a stamp of its name, size and date, never through the flow's
# own rules, so that making a view never starts a layout stage.
VIEW_STAMP := $(VIEWS_DIR)/stamps/database.txt
$(VIEW_STAMP): views_force
	@mkdir -p $(dir $@)
	@test -f "$(VIEW_DB)" || { echo "views: no layout database in $(FLOW_DIR)"; exit 1; }
	@ls -l --time-style=full-iso $(VIEW_DB) $(wildcard $(VIEW_DB:.odb=.spef)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the sign-off's extraction, made again from the routed DEF
EXTRACTOR ?= openroad -exit -no_splash -no_init -threads 4
# A stamp of the database and its DEF alone, since the view stamp also follows these files.
LAYOUT_STAMP := $(VIEWS_DIR)/stamps/layout.txt
$(LAYOUT_STAMP): views_force
	@mkdir -p $(dir $@)
	@test -f "$(VIEW_DB:.odb=.def)" || { echo "views: no DEF of $(VIEW_DB)"; exit 1; }
	@ls -l --time-style=full-iso $(VIEW_DB) $(VIEW_DB:.odb=.def) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(foreach corner,$(VIEW_CORNERS),$(EXTRACTION_DIR)/$(corner).spef) &: $(LAYOUT_STAMP) views/extract.tcl views/libraries.tcl
	@mkdir -p $(EXTRACTION_DIR) $(VIEWS_DIR)/logs
	VIEW_DEF=$(VIEW_DB:.odb=.def) SPEF_FILE=$(EXTRACTION_DIR)/extracted.spef $(EXTRACTOR) views/extract.tcl \
		> $(VIEWS_DIR)/logs/extract.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/extract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do cp $(EXTRACTION_DIR)/extracted.spef $(EXTRACTION_DIR)/$$corner.spef; done
	rm $(EXTRACTION_DIR)/extracted.spef
view_parasitics: $(foreach corner,$(VIEW_CORNERS),$(EXTRACTION_DIR)/$(corner).spef)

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
$(VIEWS_DIR)/sulafat_comp_%.lib: $(VIEW_STAMP) views/timing_model.tcl $(VIEW_SCRIPTS) $(VIEW_SPEFS)
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_CORNER=$* VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(call signoff_spef,$*) VIEW_STAGE_SPEF=$(VIEW_DB:.odb=.spef) \
		$(PNR) views/timing_model.tcl \
		> $(VIEWS_DIR)/logs/timing_model_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/timing_model_$*.log; exit 1; }
	@grep -A2 "^timing model" $(VIEWS_DIR)/logs/timing_model_$*.log

$(VIEWS_DIR)/sulafat_comp.lef $(VIEWS_DIR)/sulafat_comp_%.lib: THREADS = 4

# the block's parasitics in the comparisons below
# The views are compared with the block on the parasitics they were built from, the copies beside
# the models. The hand-off ships the sign-off's extraction, so CHECK_ON=signoff compares them again
# with the block on that, in a folder of its own, once the sign-off has written it
# (check_views_signoff, check_pair_signoff).
CHECK_ON ?= views
ifeq ($(CHECK_ON),signoff)
CHECK_ROOT := $(VIEWS_DIR)/signoff
check_spef = $(SIGNOFF_PARASITICS)/$(1).spef
CHECK_SPEFS := $(wildcard $(foreach corner,$(VIEW_CORNERS),$(call check_spef,$(corner))))
else
CHECK_ROOT := $(VIEWS_DIR)
check_spef = $(VIEWS_DIR)/sulafat_comp_$(1).spef
CHECK_SPEFS :=
endif

# Sign-off parasitics that are missing or older than the database fail the comparison, never skip it.
.PHONY: check_parasitics
check_parasitics:
ifeq ($(CHECK_ON),signoff)
	@status=0; for corner in $(VIEW_CORNERS); do \
		spef=$(SIGNOFF_PARASITICS)/$$corner.spef; \
		if [ ! -f $$spef ]; then echo "FAIL sign-off parasitics $$corner: no $$spef, run the sign-off first"; status=1; \
		elif [ $$spef -ot "$(VIEW_DB)" ]; then echo "FAIL sign-off parasitics $$corner: $$spef is older than $(VIEW_DB)"; status=1; fi; \
	done; exit $$status
	@echo "the block on the sign-off parasitics in $(SIGNOFF_PARASITICS)"
else
	@true
endif

# model port timing and clock insertion against the block at each corner
# A table that can't be made is left missing, and the comparison fails on it. Insertion is compared
# at an ideal edge and at 40 ps, within the 25 to 50 ps that a BUFx4 gives into the ring_clk pin from
# FF to SS.
INSERTION_CLOCKS := clk ring_clk
INSERTION_SLEWS_PS := 0 40
$(CHECK_ROOT)/check/ports_%.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sulafat_comp_$(corner).lib) views/port_timing.tcl views/netlists.tcl \
		$(CHECK_SPEFS) | check_parasitics
	@mkdir -p $(CHECK_ROOT)/logs
	-VIEW_CORNER=$(firstword $(subst _, ,$*)) CHECK_SIDE=$(lastword $(subst _, ,$*)) CHECK_DIR=$(@D) \
		CHECK_CLOCKS="$(INSERTION_CLOCKS)" CHECK_SLEWS="$(INSERTION_SLEWS_PS)" \
		CHECK_SPEF=$(call check_spef,$(firstword $(subst _, ,$*))) $(TIMER) views/port_timing.tcl \
		> $(CHECK_ROOT)/logs/ports_$*.log 2>&1 || { rm -f $@; tail -5 $(CHECK_ROOT)/logs/ports_$*.log; }

check_views: $(foreach corner,$(VIEW_CORNERS),$(CHECK_ROOT)/check/ports_$(corner)_block.txt $(CHECK_ROOT)/check/ports_$(corner)_model.txt) \
		| check_parasitics
	tclsh views/compare_ports.tcl $(CHECK_ROOT)/check $(VIEW_LIMIT_PS) "$(INSERTION_CLOCKS)" "$(INSERTION_SLEWS_PS)" $(VIEW_CORNERS)

# the abutted pair through the models and flat, setup at SS and hold at FF, the block's own paths
# alone and inside the flat pair, and each abutted output's load against the neighbour's pin
# The neighbour load reads the models alone, so it is not repeated on the sign-off parasitics.
check_pair: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sulafat_comp_$(corner).lib) views/pair_timing.tcl views/netlists.tcl \
		views/link_spef.py views/neighbour_load.tcl | check_parasitics
	@mkdir -p $(CHECK_ROOT)/logs
	@status=0; \
	for run in model:SS model:FF flat:SS flat:FF alone:SS alone:FF; do \
		source=$${run%%:*}; corner=$${run##*:}; \
		PAIR_SOURCE=$$source VIEW_CORNER=$$corner PAIR_DIR=$(CHECK_ROOT)/pair PAIR_SPEF=$(call check_spef,$$corner) \
			$(TIMER) views/pair_timing.tcl > $(CHECK_ROOT)/logs/pair_$${source}_$$corner.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL) pair" $(CHECK_ROOT)/logs/pair_$${source}_$$corner.log || { echo "FAIL pair $$source $$corner: no verdict"; status=1; }; \
	done; \
	tclsh views/pair_summary.tcl $(foreach run,model_SS model_FF flat_SS flat_FF alone_SS alone_FF,$(CHECK_ROOT)/logs/pair_$(run).log) || status=1; \
	$(if $(filter signoff,$(CHECK_ON)),,$(NEIGHBOUR_LOAD) || status=1;) \
	exit $$status

check_views_signoff check_pair_signoff:
	@$(MAKE) --no-print-directory $(@:_signoff=) CHECK_ON=signoff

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
	$(TIMER) views/sdc_timing.tcl > $(VIEWS_DIR)/logs/sdc_$(1)_$(2)_$(3).log 2>&1 || { tail -5 $(VIEWS_DIR)/logs/sdc_$(1)_$(2)_$(3).log; exit 1; }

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
