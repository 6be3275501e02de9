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
