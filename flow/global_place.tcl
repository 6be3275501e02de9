source flow/libraries.tcl
read_db $build_dir/scan_swap.odb
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# The cells fill about a fifth of the free core, so a target density above that keeps each unit's
# logic together instead of spread thin over the die.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

save_stage global_place
