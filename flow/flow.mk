ifndef SYNTHESIZE
include tools/tools.mk
endif

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
STAMPS := $(FLOW_DIR)/stamps
export SYNTH_BUILD := $(SYNTH_DIR)
export FLOW_BUILD := $(FLOW_DIR)

.PHONY: synth floorplan global_place place cts global_route route gds check_routed picture equivalence early check_floorplan signoff_design ci FORCE

# content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage reruns on a change of
# content and never on a new date alone.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new 2>/dev/null || { rm -f $$@.new; echo "missing input of $(1)"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/libraries.tcl tools/layout_hooks.tcl constraints/func.sdc constraints/common.sdc
$(eval $(call stamp,synth,$(RTL_FILES) design.json $(SYNTH_SCRIPT) constraints/func.sdc constraints/common.sdc))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_DIR)/sulafat_comp.v))
$(eval $(call stamp,pdn,flow/pdn.tcl flow/libraries.tcl $(FLOW_DIR)/floorplan.odb))
$(eval $(call stamp,scan_swap,flow/scan_swap.tcl flow/libraries.tcl $(FLOW_DIR)/pdn.odb))
$(eval $(call stamp,global_place,flow/global_place.tcl $(FLOW_COMMON) $(FLOW_DIR)/scan_swap.odb))
$(eval $(call stamp,scan_stitch,flow/scan_stitch.tcl flow/scan_chains.tcl flow/libraries.tcl $(FLOW_DIR)/global_place.odb))
$(eval $(call stamp,place,flow/place.tcl $(FLOW_COMMON) $(FLOW_DIR)/scan_stitch.odb))
$(eval $(call stamp,cts,flow/cts.tcl flow/clock_gates.tcl flow/clock_leaves.tcl flow/scan_order.tcl flow/scan_chains.tcl $(FLOW_COMMON) $(FLOW_DIR)/place.odb))
$(eval $(call stamp,shift_hold,flow/shift_hold.tcl $(FLOW_COMMON) constraints/shift.sdc $(FLOW_DIR)/cts.odb))
$(eval $(call stamp,global_route,flow/global_route.tcl $(FLOW_COMMON) $(FLOW_DIR)/shift_hold.odb))
$(eval $(call stamp,route,flow/route.tcl $(FLOW_COMMON) $(FLOW_DIR)/global_route.odb))
$(eval $(call stamp,eco,flow/eco.tcl $(FLOW_COMMON) $(FLOW_DIR)/route.odb))
$(eval $(call stamp,scan_hold,flow/scan_hold.tcl flow/libraries.tcl tools/layout_hooks.tcl constraints/shift.sdc constraints/common.sdc $(FLOW_DIR)/eco.odb))
$(eval $(call stamp,finish,flow/finish.tcl $(FLOW_COMMON) $(FLOW_DIR)/scan_hold.odb))

# synthesis
synth: $(SYNTH_DIR)/sulafat_comp.v
$(SYNTH_DIR)/sulafat_comp.v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	python3 scripts/cell_mix.py $@ > $(SYNTH_DIR)/cell_mix.txt

# layout stages, each from the database of the one before
define stage
$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $(FLOW_DIR)/logs/$(1).log || { echo "a constraint matches nothing"; exit 1; }
endef
$(foreach name,floorplan pdn scan_swap global_place scan_stitch place cts shift_hold global_route route eco scan_hold finish,$(eval $(call stage,$(name))))

floorplan: $(FLOW_DIR)/scan_swap.odb
global_place: $(FLOW_DIR)/scan_stitch.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
global_route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/route.odb

# GDS of the filled block, streamed with the kit's cell layouts
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
gds: $(FLOW_DIR)/sulafat_comp.gds
$(FLOW_DIR)/sulafat_comp.gds: $(FLOW_DIR)/finish.odb flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(FLOW_DIR)/finish.def --top sulafat_comp --out $@ \
		> $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }

# the plan's targets on the routed block: floorplan, pins, layers, fill, Vt mix and clocks
check_routed: $(FLOW_DIR)/finish.odb
	@status=0; \
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/finish.def --floorplan-def $(FLOW_DIR)/scan_swap.def \
		--chains $(FLOW_DIR)/scan_chains_cts.json || status=1; \
	python3 scripts/check_routed.py --def $(FLOW_DIR)/finish.def || status=1; \
	CHECK_DB=$(FLOW_DIR)/finish.odb CHECK_SPEF=$(FLOW_DIR)/finish.spef $(PNR) scripts/check_clocks.tcl \
		> $(FLOW_DIR)/logs/check_clocks.log 2>&1; clocks=$$?; \
	grep -E "^(ok|FAIL|FIGURE|PASS)|^ +(west|east)" $(FLOW_DIR)/logs/check_clocks.log; \
	test $$clocks -eq 0 || status=1; \
	exit $$status

# picture of the placed block
picture: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$@ \
		openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# checks of the flow through global placement
equivalence: $(FLOW_DIR)/scan_stitch.odb
	$(call run_equivalence,$(FLOW_DIR)/scan_stitch.v)

early: $(FLOW_DIR)/scan_stitch.odb
	signoff run -j 4 signoff/sulafat_comp.toml --early $(FLOW_DIR)/scan_stitch.def

check_floorplan: $(FLOW_DIR)/scan_stitch.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/scan_stitch.def --floorplan-def $(FLOW_DIR)/scan_swap.def \
		--chains $(FLOW_DIR)/scan_chains.json

# CI
# model and signoff_design run beside the flow lane, which builds through global placement and
# then runs the three checks of the placed block side by side.
CI_BESIDE := model signoff_design
CI_FLOW := global_place
CI_PLACED := equivalence early check_floorplan
CI_CHECKS := $(CI_BESIDE) $(CI_FLOW) $(CI_PLACED)
CI_DIR = $(BUILD)/ci
CI_THREADS ?= 4
CI_MINUTES ?= 100

SIGNOFF_CORES ?= 8
signoff_design:
	signoff run -j $(SIGNOFF_CORES) signoff/sulafat_comp.toml --only lock,design,bench,mutants,coverage \
		--out $(BUILD)/signoff/ci

# Each check writes its own log and a result line. The placed block's checks run with -o on
# the stitched database, so that they never rebuild the stages, and rewrite the content stamps,
# at the same time.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@run() { \
		check=$$1; shift; start=$$(date +%s); \
		timeout $(CI_MINUTES)m $(MAKE) --no-print-directory -j1 THREADS=$(CI_THREADS) "$$@" $$check > $(CI_DIR)/$$check.log 2>&1; \
		status=$$?; seconds=$$(( $$(date +%s) - start )); \
		if [ $$status -eq 0 ]; then result=pass; else result=FAIL; fi; \
		if [ $$status -eq 124 ]; then echo "timed out after $(CI_MINUTES) minutes" >> $(CI_DIR)/$$check.log; fi; \
		echo "$$result $$seconds" > $(CI_DIR)/$$check.result; \
		echo "== $$check: $$result in $$seconds s"; \
	}; \
	flow_lane() { \
		run $(CI_FLOW); \
		if grep -qs "^pass" $(CI_DIR)/$(CI_FLOW).result; then \
			for check in $(CI_PLACED); do run $$check -o $(FLOW_DIR)/scan_stitch.odb & done; wait; \
		else \
			for check in $(CI_PLACED); do \
				echo "not run, $(CI_FLOW) failed" | tee $(CI_DIR)/$$check.log | sed "s/^/== $$check: FAIL, /"; \
				echo "FAIL -" > $(CI_DIR)/$$check.result; \
			done; \
		fi; \
	}; \
	echo "CI in $(CI_DIR), flow at $(CI_THREADS) threads, sign-off at $(SIGNOFF_CORES) cores"; \
	start=$$(date +%s); \
	for check in $(CI_BESIDE); do run $$check & done; \
	flow_lane & \
	wait; \
	passed=0; failed=0; \
	echo; \
	for check in $(CI_CHECKS); do \
		read result seconds 2> /dev/null < $(CI_DIR)/$$check.result || { result=FAIL; seconds=-; }; \
		printf "%-4s  %-16s %5s s\n" $$result $$check $$seconds; \
		if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for check in $(CI_CHECKS); do \
		if ! grep -qs "^pass" $(CI_DIR)/$$check.result; then \
			echo; echo "== log of $$check ($(CI_DIR)/$$check.log)"; cat $(CI_DIR)/$$check.log 2> /dev/null || echo "no log"; \
		fi; \
	done; \
	echo; \
	echo "CI took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
