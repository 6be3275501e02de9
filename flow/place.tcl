source flow/libraries.tcl
read_db $build_dir/scan_stitch.odb
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# timing repair at 941 ps, ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_supplies
check_constrained

# reports at SS with the derates of the constraints
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_wns.txt
report_tns > $report_dir/place_tns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/place_endpoints.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_design_area > $report_dir/place_area.txt
puts "place: [exec cat $report_dir/place_wns.txt] [exec cat $report_dir/place_tns.txt]"
puts "place: [exec cat $report_dir/place_area.txt]"

write_verilog $build_dir/place.v
save_stage place
