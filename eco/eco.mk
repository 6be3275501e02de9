# release 1.2: a functional ECO on the routed block of release 1.1
# The RTL, model and bench change is a patch on a copy of release 1.1's sources, and the layout
# change runs on release 1.1's routed database in a build folder of its own.

ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_FLOW := $(ECO_DIR)/flow
ECO_VIEWS := $(ECO_DIR)/views
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_BASE_TREE := $(shell git ls-files rtl tb model tests 2> /dev/null) design.json
ECO_SIGNOFF := $(BUILD)/signoff/sulafat_comp_eco

.PHONY: eco_source eco_synth eco eco_gds eco_checks eco_signoff FORCE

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
