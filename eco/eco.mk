# releases 1.2 and 1.2.1: a functional ECO on the routed block of release 1.1
# The RTL, model and bench change is a patch on a copy of release 1.1's sources, and the layout
# change runs on release 1.1's routed database in a build folder of its own.

ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_FLOW := $(ECO_DIR)/flow
ECO_VIEWS := $(ECO_DIR)/views
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_BASE_TREE := $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' | LC_ALL=C sort) design.json
ECO_SIGNOFF := $(BUILD)/signoff/sulafat_comp_eco

.PHONY: eco_source eco_synth eco eco_gds eco_picture eco_power_parts eco_release_views FORCE

# content stamps, as for the base flow
define eco_stamp
$(ECO_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(2) > $$@.new 2>/dev/null || { rm -f $$@.new; echo "missing input of eco $(1)"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# patched sources
$(eval $(call eco_stamp,source,$(ECO_PATCHES) $(ECO_BASE_TREE) eco/design_json.py))
eco_source: $(ECO_DIR)/design.json
$(ECO_DIR)/design.json: $(ECO_STAMPS)/source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_BASE_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $@

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2> /dev/null)

# synthesis of the patched RTL, the reference of the ECO's equivalence
$(eval $(call eco_stamp,synth,$(ECO_STAMPS)/source.sha $(SYNTH_SCRIPT) constraints/func.sdc constraints/common.sdc))
eco_synth: $(ECO_SYNTH)/sulafat_comp.v
$(ECO_SYNTH)/sulafat_comp.v: $(ECO_STAMPS)/synth.sha | $(ECO_DIR)/design.json
	@mkdir -p $(ECO_SYNTH)
	$(SYNTHESIZE) $(ECO_SYNTH) $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH)/synth.log

# hand-made mutants of the new logic against the patched bench: the own_sof term of own_started held
# at 1, which the ports cannot show (review table, E5), own_started never set, which the chain stall
# tests must catch, and either ready pin without its reset gate, which the reset window must catch; the
# target fails while a mutant survives
ECO_MUTANTS_DIR := $(ECO_DIR)/mutants
.PHONY: eco_mutants
eco_mutants: eco_source
	@status=0; \
	sh scripts/eco_mutant.sh own_sof_held blend.sv "end else if (own_valid && own_sof) begin" \
		"end else if (own_valid) begin" $(ECO_SRC) $(ECO_MUTANTS_DIR) || status=1; \
	sh scripts/eco_mutant.sh own_started_never_set blend.sv "own_started <= 1'b1;" "own_started <= 1'b0;" \
		$(ECO_SRC) $(ECO_MUTANTS_DIR) || status=1; \
	sh scripts/eco_mutant.sh chain_in_ready_ungated sulafat_comp.sv \
		"assign chain_in_ready = blend_chain_in_ready && !core_sync_reset;" \
		"assign chain_in_ready = blend_chain_in_ready;" $(ECO_SRC) $(ECO_MUTANTS_DIR) || status=1; \
	sh scripts/eco_mutant.sh row_tready_ungated sulafat_comp.sv \
		"assign row_tready = refill_row_tready && !core_sync_reset;" \
		"assign row_tready = refill_row_tready;" $(ECO_SRC) $(ECO_MUTANTS_DIR) || status=1; \
	exit $$status

# the cells that an ECO taken from the patched synthesis would change, for the run record's choice
# between that and the cells written by name
.PHONY: eco_cone
eco_cone: $(ECO_SYNTH)/sulafat_comp.v $(SYNTH_DIR)/sulafat_comp.v
	$(PYTHON) scripts/eco_cone.py $(SYNTH_DIR)/sulafat_comp.v $(ECO_SYNTH)/sulafat_comp.v --list $(ECO_DIR)/eco_cone.tsv

# layout stages on release 1.1's routed database, each from the database of the one before
# The netlist stage writes the change cell by cell, the placement stage puts the new cells in place of
# fill and joins the new registers to their scan chains, and only the changed nets are routed and
# repaired.
ECO_COMMON := eco/common.tcl flow/libraries.tcl tools/layout_hooks.tcl constraints/func.sdc constraints/common.sdc
$(eval $(call eco_stamp,netlist,eco/netlist.tcl $(ECO_COMMON) $(FLOW_DIR)/finish.odb $(FLOW_DIR)/finish.spef \
	$(ECO_SYNTH)/sulafat_comp.v $(ECO_SYNTH)/registers.tsv))
$(eval $(call eco_stamp,place,eco/place.tcl eco/fill.tcl flow/scan_chains.tcl $(ECO_COMMON) $(FLOW_DIR)/scan_chains_cts.json \
	$(ECO_FLOW)/netlist.odb))
$(eval $(call eco_stamp,route,eco/route.tcl $(ECO_COMMON) $(ECO_FLOW)/place.odb))
$(eval $(call eco_stamp,repair,eco/repair.tcl eco/fill.tcl views/extract.tcl views/libraries.tcl $(ECO_COMMON) $(ECO_FLOW)/route.odb))
$(eval $(call eco_stamp,finish,eco/finish.tcl $(ECO_COMMON) constraints/shift.sdc $(FLOW_DIR)/finish.def $(ECO_FLOW)/repair.odb))

# The stage rules stand only in the make that runs the ECO: the checks below run the base block's
# targets in a make whose flow folder is the ECO's, where these rules would start the base flow there.
ifndef ECO_CHECKING
# files that the stages of release 1.1 and the synthesis write beside their databases and netlists
$(ECO_SYNTH)/registers.tsv: $(ECO_SYNTH)/sulafat_comp.v
$(FLOW_DIR)/finish.spef $(FLOW_DIR)/finish.def: $(FLOW_DIR)/finish.odb
$(FLOW_DIR)/scan_chains_cts.json: $(FLOW_DIR)/cts.odb

define eco_stage
$(ECO_FLOW)/$(1).odb: $(ECO_STAMPS)/$(1).sha
	@mkdir -p $(ECO_FLOW)/logs
	FLOW_BUILD=$(ECO_FLOW) BASE_BUILD=$(FLOW_DIR) ECO_SYNTH=$(ECO_SYNTH) $(PNR) eco/$(1).tcl \
		> $(ECO_FLOW)/logs/$(1).log 2>&1 || { tail -30 $(ECO_FLOW)/logs/$(1).log; exit 1; }
	@grep "^eco:" $(ECO_FLOW)/logs/$(1).log | tail -8
endef
$(foreach name,netlist place route repair finish,$(eval $(call eco_stage,$(name))))

eco: $(ECO_FLOW)/finish.odb

# GDS of the ECO'd block, and the floorplan of release 1.1 beside it for the floorplan check
eco_gds: $(ECO_FLOW)/sulafat_comp.gds $(ECO_FLOW)/scan_swap.def
$(ECO_FLOW)/sulafat_comp.gds: $(ECO_FLOW)/finish.odb flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(ECO_FLOW)/finish.def --top sulafat_comp --out $@ \
		> $(ECO_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/gds.log; exit 1; }
$(ECO_FLOW)/scan_swap.def: $(FLOW_DIR)/scan_swap.odb
	@mkdir -p $(ECO_FLOW)
	rm -f $@ && cp $(FLOW_DIR)/scan_swap.def $@
endif

# the ECO's cells marked on the layout
ECO_PICTURE_DIR ?= $(ECO_DIR)/pictures
eco_picture: $(ECO_FLOW)/finish.odb eco/picture.tcl
	@mkdir -p $(ECO_PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW)/finish.def PICTURE_CELLS=$(ECO_FLOW)/finish_cells.txt \
		PICTURE_PNG=$(ECO_PICTURE_DIR)/eco_block.png PICTURE_ZOOM_PNG=$(ECO_PICTURE_DIR)/eco_cells.png \
		openroad -gui -no_splash eco/picture.tcl > $(ECO_PICTURE_DIR)/picture.log 2>&1 || { tail -5 $(ECO_PICTURE_DIR)/picture.log; exit 1; }
	@grep "^picture:" $(ECO_PICTURE_DIR)/picture.log

# the project's own checks on the ECO'd block
# The targets of the base block run again with the ECO's folders. The routed database is named as an
# old file, so that none of them starts a stage of the base flow in the ECO's folder.
ECO_BENCH_CELLS := $(addprefix $(ECO_SRC)/tb/cells/,ICGx1_ASAP7_75t_L.sv TIEHIx1_ASAP7_75t_L.sv TIELOx1_ASAP7_75t_L.sv)
ECO_PAIR_BENCH := $(addprefix $(ECO_SRC)/tb/,sulafat_tb_pkg.sv clock_reset.sv ring_agent.sv row_source.sv upstream_source.sv \
	downstream_sink.sv chain_checker.sv pair_tb.sv)
ECO_MAKE = $(MAKE) --no-print-directory ECO_CHECKING=1 FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) TESTS_DIR=$(ECO_DIR)/tests \
	BENCH_DIR=$(ECO_DIR)/bench SIGNOFF_PARASITICS=$(ECO_SIGNOFF)/parasitics NETLISTS=$(ECO_FLOW)/finish.v \
	TEST_RTL="$(ECO_RTL) $(MACRO_MODELS) $(ECO_BENCH_CELLS)" BENCH_RTL="$(ECO_RTL) $(MACRO_MODELS) $(ECO_BENCH_CELLS)" \
	BENCH_PAIR="$(ECO_PAIR_BENCH)" -o $(ECO_FLOW)/finish.odb -o $(ECO_FLOW)/scan_swap.def

ECO_CHECKS := check_routed hold_buffers scan_shift reset_x pair views check_handoff_sdc check_views check_pair check_views_signoff \
	check_pair_signoff check_neighbour_load view_parasitics
.PHONY: $(addprefix eco_,$(ECO_CHECKS))
$(addprefix eco_,$(ECO_CHECKS)): eco_source
	@test -f $(ECO_FLOW)/finish.odb || { echo "$@: no ECO'd block in $(ECO_FLOW): run make eco"; exit 1; }
	$(ECO_MAKE) $(@:eco_%=%)

# CI: the ECO configuration's design, bench, mutant and coverage checks beside the base's
CI_BESIDE += signoff_eco_design
CI_CHECKS := $(CI_BESIDE) $(CI_FLOW) $(CI_PLACED)
.PHONY: signoff_eco_design
signoff_eco_design: eco_source
	signoff run -j $(SIGNOFF_CORES) signoff/sulafat_comp_eco.toml --only lock,design,bench,mutants,coverage \
		--out $(BUILD)/signoff/ci_eco

ECO_POWER_KEPT := $(BUILD)/power/sulafat_comp_eco
.PHONY: eco_power_table
eco_power_table:
	$(MAKE) --no-print-directory power_table POWER_SIGNOFF=$(ECO_SIGNOFF) POWER_KEPT=$(ECO_POWER_KEPT)

eco_power_parts:
	$(ECO_MAKE) power_parts POWER_TABLE=$(ECO_POWER_KEPT)/power/instances.tsv POWER_CSV=$(BUILD)/power/power_parts_eco.csv

# the views that handoff/ holds are the ECO'd block's
eco_release_views: eco_source
	$(ECO_MAKE) release_views
