# deliberate test bugs that need the router, planted in a copy of the build
THREADS ?= 4
include tools/tools.mk

FLOW_DIR ?= build/flow

.PHONY: port_clock_delay chain_input_delay insertion_delay clock_skew

# two buffers between a west chain port register and its clock leaf in the routed database
port_clock_delay:
	FAULT_DB=$(FLOW_DIR)/finish.odb FAULT_REGISTER='u_blend.input_word[23]$$_DFF_P_' FAULT_BUFFERS=2 \
		$(PNR) tests/faults/delay_port_clock.tcl

# eight buffers ahead of the data pin of a west chain port register in the routed database
chain_input_delay:
	FAULT_DB=$(FLOW_DIR)/finish.odb FAULT_REGISTER='u_blend.input_word[23]$$_DFF_P_' FAULT_BUFFERS=8 \
		$(PNR) tests/faults/delay_chain_input.tcl

# eight buffers between a core register and its clock leaf, past the insertion delay limit
insertion_delay:
	FAULT_DB=$(FLOW_DIR)/finish.odb FAULT_REGISTER='u_context.config_enable$$_DFF_P_' FAULT_BUFFERS=8 \
		$(PNR) tests/faults/delay_port_clock.tcl

# two buffers between a core register inside the block and its clock leaf, past the skew target
clock_skew:
	FAULT_DB=$(FLOW_DIR)/finish.odb FAULT_REGISTER='u_span_setup.line[2]$$_DFFE_PP_' FAULT_BUFFERS=2 \
		$(PNR) tests/faults/delay_port_clock.tcl
