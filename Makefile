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
