# layout steps that need the router's own commands, called by name from flow/*.tcl

# even out the standing clock tree within a skew bound
proc balance_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# setup and hold repair on extracted wires, with its own incremental routing
proc repair_on_extracted_wires {setup_margin hold_margin drc_report} {
    repair_routed_timing -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -setup_margin $setup_margin -hold_margin $hold_margin -route_args [list -output_drc $drc_report]
}
