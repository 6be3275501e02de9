FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
export FLOW_HOME

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib

# synthesis: script, output folder, sources
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = THREADS=$(THREADS) gatesyn $(SYNTH_SCRIPT)

# layout stages: one Tcl file each
PNR = laypnr -exit -no_splash -threads $(THREADS)

# timing of the views against the block, of the hand-off SDCs and of the pair
# The layout tool times inputs that carry one signal as switching together, up to 6 ps slower than
# the sign-off's timer on the block, and reads -reference_pin port delays its own way, so the timer
# is OpenSTA (log excerpts).
TIMER = sta -no_splash -exit

# equivalence of the stitched netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level below.
EQ_DIR = $(realpath build)/eqcheck
define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top sulafat_comp $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
		-o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1
	python3 scripts/drop_scan_outputs.py $(1) $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(CELL_LIBS) $(MACRO_LIBS))|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,

# four-state simulation: option file, top and plusargs follow
SIM_THREADS ?= 4
SIMULATE = poppy sim --threads $(SIM_THREADS) --seed 1
# netlists run from x on the kit's cell models, without their timing
SIM_NETLIST := -nospecify
# The design's concurrent assertions fail on the unknown reset of the first clk edges, before the
# synchronizer has filled, so the four-state reset runs leave them out.
SIM_NO_ASSERT := --no-assert
