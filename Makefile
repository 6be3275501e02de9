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
	@echo "make eco        the ECO of release 1.2.1 on the routed block of release 1.1"
	@echo "make handoff    the hand-off set of the ECO'd block"
	@echo "make power_parts standard-cell power of the last sign-off in parts"
	@echo "make eco_cone   cells that an ECO from the patched synthesis would change"

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include flow/flow.mk
include tests/tests.mk
include views/views.mk
include eco/eco.mk
include scripts/hold_margins.mk

# sign-off
SIGNOFF_FLAGS ?=
# Release 1.1's block is rebuilt from synthesis to GDS and checked, and the ECO of release 1.2.1 runs on
# its routed database. The base block's sign-off runs beside the ECO's layout and checks; the ECO'd
# block's sign-off follows it, since both record into one file. Every part runs even when an earlier
# one fails.
BASE_CHECKS := check_routed hold_buffers scan_shift reset_x pair views check_handoff_sdc
BASE_AFTER := check_views check_pair check_views_signoff check_pair_signoff power_table power_parts
ECO_BEFORE := eco_check_routed eco_hold_buffers eco_scan_shift eco_reset_x eco_pair eco_views eco_check_handoff_sdc
ECO_AFTER := eco_check_views eco_check_pair eco_check_views_signoff eco_check_pair_signoff eco_power_table \
	eco_power_parts
SIGNOFF_LOG := $(BUILD)/signoff_base.log
run_checks = for check in $(1); do echo "== $$check"; $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; done
.PHONY: signoff
signoff:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR) $(BENCH_DIR) $(ECO_DIR)
	$(MAKE) --no-print-directory gds
	@status=0; \
	$(call run_checks,$(BASE_CHECKS)); \
	{ status=0; signoff run -j 8 $(SIGNOFF_FLAGS) signoff/sulafat_comp.toml || status=1; \
	  $(call run_checks,$(BASE_AFTER)); exit $$status; } > $(SIGNOFF_LOG) 2>&1 & base=$$!; \
	echo "== release 1.1's sign-off in the background, log $(SIGNOFF_LOG)"; \
	echo "== eco"; $(MAKE) --no-print-directory eco_gds || { status=1; echo "FAILED: eco"; }; \
	$(call run_checks,$(ECO_BEFORE)); \
	wait $$base || status=1; cat $(SIGNOFF_LOG); \
	signoff run -j 8 $(SIGNOFF_FLAGS) signoff/sulafat_comp_eco.toml || status=1; \
	$(call run_checks,$(ECO_AFTER)); \
	exit $$status

# the sign-off's release bars, on the build of the last make signoff, after its figures are recorded
# (make signoff SIGNOFF_FLAGS=--record); the command takes --record and --release only in runs of
# their own; the two configurations run side by side, each in its own folder, and print in turn
.PHONY: release
release:
	@mkdir -p $(BUILD)/signoff
	@signoff run -j 7 --release --out $(BUILD)/signoff/release signoff/sulafat_comp.toml \
		> $(BUILD)/signoff/release.log 2>&1 & base=$$!; \
	signoff run -j 7 --release --out $(BUILD)/signoff/release_eco signoff/sulafat_comp_eco.toml \
		> $(BUILD)/signoff/release_eco.log 2>&1 & eco=$$!; \
	status=0; wait $$base || status=1; wait $$eco || status=1; \
	cat $(BUILD)/signoff/release.log $(BUILD)/signoff/release_eco.log; exit $$status

# standard-cell power of the last sign-off's workload in parts
# make power_table keeps the sign-off's per-instance table and report under build/power, and
# make power_parts reads that copy: in run 12's first release run the copy of the project in which
# the sign-off planted a fault had no table under build/signoff, though the fault's needs named it.
POWER_PARTS_FLAGS ?=
POWER_SIGNOFF ?= $(BUILD)/signoff/sulafat_comp
POWER_KEPT ?= $(BUILD)/power/sulafat_comp
POWER_TABLE ?= $(POWER_KEPT)/power/instances.tsv
POWER_CSV ?= $(BUILD)/power/power_parts.csv
.PHONY: power_table power_parts
power_table:
	@test -f $(POWER_SIGNOFF)/power/instances.tsv -a -f $(POWER_SIGNOFF)/report.json \
		|| { echo "no power table and report in $(POWER_SIGNOFF): run make signoff"; exit 1; }
	rm -rf $(POWER_KEPT) && mkdir -p $(POWER_KEPT)/power
	cp $(POWER_SIGNOFF)/power/instances.tsv $(POWER_KEPT)/power/
	cp $(POWER_SIGNOFF)/report.json $(POWER_KEPT)/

power_parts:
	@mkdir -p $(dir $(POWER_CSV))
	$(PYTHON) scripts/power_parts.py --table $(POWER_TABLE) --def $(FLOW_DIR)/finish.def --csv $(POWER_CSV) $(POWER_PARTS_FLAGS)

# hold buffers of the routed block against release 1.1's target
.PHONY: hold_buffers
hold_buffers:
	$(PYTHON) scripts/hold_buffers.py --flow $(FLOW_DIR) --netlist $(FLOW_DIR)/finish.v finish

# hand-off set for chip integration, from the ECO'd block of release 1.2.1 and its sign-off parasitics
HANDOFF_DIR ?= $(BUILD)/handoff
.PHONY: handoff handoff_block
handoff: eco_gds eco_views
	$(ECO_MAKE) handoff_block HANDOFF_DIR=$(HANDOFF_DIR)

handoff_block:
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
