# sulafat_comp: model, bench, flow and sign-off

PYTHON ?= python3
BUILD  ?= build

.PHONY: all help
all: model bench place

help:
	@echo "make model      reference model self-test"
	@echo "make vectors    regenerate tests/cases from the model"
	@echo "make bench      all runs of the block bench"
	@echo "make pair       two abutted instances"
	@echo "make synth      synthesis"
	@echo "make place      floorplan, power grid, scan and placement"
	@echo "make ci         what CI runs"
	@echo "make signoff    rebuild everything and run the sign-off"

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include flow/flow.mk
include tests/tests.mk
include views/views.mk

# sign-off
SIGNOFF_FLAGS ?=
# The block is rebuilt from synthesis to GDS, the project's own checks of the routed block run, and
# then the sign-off command. Every part runs even when an earlier one fails.
.PHONY: signoff
signoff:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
	$(MAKE) --no-print-directory gds
	@status=0; \
	for check in check_routed scan_shift reset_x; do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
	done; \
	signoff run -j 8 $(SIGNOFF_FLAGS) signoff/sulafat_comp.toml || status=1; \
	for check in views check_views check_pair; do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
	done; \
	exit $$status

# hand-off set for chip integration, from the routed block and its sign-off parasitics
HANDOFF_DIR ?= $(BUILD)/handoff
SIGNOFF_DIR ?= $(BUILD)/signoff/sulafat_comp
.PHONY: handoff
handoff: gds views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/spef
	cp $(FLOW_DIR)/sulafat_comp.gds $(FLOW_DIR)/finish.v $(FLOW_DIR)/scan_chains.json $(HANDOFF_DIR)/
	cp $(VIEWS_DIR)/sulafat_comp.lef $(VIEWS_DIR)/sulafat_comp_SS.lib $(VIEWS_DIR)/sulafat_comp_TT.lib \
		$(VIEWS_DIR)/sulafat_comp_FF.lib $(HANDOFF_DIR)/
	cp constraints/*.sdc $(HANDOFF_DIR)/sdc/
	for corner in SS TT FF; do \
		test -f $(SIGNOFF_DIR)/parasitics/$$corner.spef || { echo "no sign-off parasitics for $$corner: run make signoff"; exit 1; }; \
		cp $(SIGNOFF_DIR)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/; \
	done
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/spef
