set corners {SS FF}
source flow/libraries.tcl
read_db $build_dir/shift_hold.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# routing
# The M7 obstructions of the floorplan keep the chip's tracks free, and the router honours them as
# any other blockage, so nothing beyond the layer range is set here.
set report_dir $build_dir/reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -critical_nets_percentage 10 -verbose

# repair on global routes, setup at SS and hold at FF
# Hold is repaired without margin here, as at the clock tree stage, and finished on extracted wires.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 0
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement
global_route -end_incremental
check_placement -verbose
check_supplies

save_stage global_route

# reports
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/global_route_wns.txt
report_tns > $report_dir/global_route_tns.txt
report_worst_slack -min > $report_dir/global_route_hold.txt
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/global_route_endpoints.txt
report_checks -path_delay max -corner SS -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} > $report_dir/global_route_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/global_route_hold_endpoints.txt
report_clock_latency -corner SS > $report_dir/global_route_latency.txt
report_design_area > $report_dir/global_route_area.txt
foreach name {wns tns hold area} { puts "global_route: [exec cat $report_dir/global_route_$name.txt]" }
