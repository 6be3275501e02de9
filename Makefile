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
	@echo "make release    the release bars on that build"
	@echo "make power_parts standard-cell power of the last sign-off in parts"

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include flow/flow.mk
include tests/tests.mk
include views/views.mk
include eco/eco.mk

# sign-off
SIGNOFF_FLAGS ?=
# The block is rebuilt from synthesis to GDS, the project's own checks of the routed block and the
# pair bench run, the views are made for the sign-off to compare with the committed ones, and then
# the sign-off command runs. Every part runs even when an earlier one fails.
.PHONY: signoff
signoff:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR) $(BENCH_DIR)
	$(MAKE) --no-print-directory gds
	@status=0; \
	for check in check_routed scan_shift reset_x pair views check_handoff_sdc; do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
	done; \
	signoff run -j 8 $(SIGNOFF_FLAGS) signoff/sulafat_comp.toml || status=1; \
	for check in check_views check_pair check_views_signoff check_pair_signoff; do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
	done; \
	exit $$status

# the sign-off's release bars, on the build of the last make signoff, after its figures are recorded
# (make signoff SIGNOFF_FLAGS=--record); the command takes --record and --release only in runs of
# their own
.PHONY: release
release:
	signoff run -j 8 --release --out $(BUILD)/signoff/release signoff/sulafat_comp.toml

# standard-cell power of the last sign-off's workload in parts
POWER_PARTS_FLAGS ?=
.PHONY: power_parts
power_parts:
	$(PYTHON) scripts/power_parts.py --table $(BUILD)/signoff/sulafat_comp/power/instances.tsv \
		--def $(FLOW_DIR)/finish.def --csv $(BUILD)/signoff/power_parts.csv $(POWER_PARTS_FLAGS)

# hand-off set for chip integration, from the routed block and its sign-off parasitics
HANDOFF_DIR ?= $(BUILD)/handoff
.PHONY: handoff
handoff: gds views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/spef
	cp $(FLOW_DIR)/sulafat_comp.gds $(FLOW_DIR)/finish.v $(HANDOFF_DIR)/
	cp $(addprefix $(VIEWS_DIR)/,$(filter-out %.sdc,$(RELEASED_VIEWS))) $(HANDOFF_DIR)/
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/sdc/
	for corner in SS TT FF; do \
		test -f $(SIGNOFF_PARASITICS)/$$corner.spef || { echo "no sign-off parasitics for $$corner: run make signoff"; exit 1; }; \
		cp $(SIGNOFF_PARASITICS)/$$corner.spef $(HANDOFF_DIR)/spef/; \
	done
	cd $(HANDOFF_DIR) && { echo "# file bytes sha256"; find . -type f ! -name 'manifest.*' | sed 's|^\./||' | LC_ALL=C sort | \
		while read -r file; do echo "$$file $$(stat -c %s "$$file") $$(sha256sum "$$file" | cut -d ' ' -f 1)"; done; } \
		> manifest.new && mv manifest.new manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt
