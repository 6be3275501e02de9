set corners {SS FF}
source flow/libraries.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1

# hold in shift mode
# The layout's constraints are the functional ones, which cut hold from the reset pins. In shift
# mode the resets are test inputs of their clocks, and the ring reset reached its synchronizer
# 30 ps inside the hold window, so hold is repaired once more under the shift constraints.
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
check_supplies

set report_dir $build_dir/reports
file mkdir $report_dir
report_worst_slack -min > $report_dir/shift_hold.txt
report_checks -path_delay min -corner FF -group_path_count 5 -endpoint_path_count 1 -format end > $report_dir/shift_hold_endpoints.txt
puts "shift_hold: [exec cat $report_dir/shift_hold.txt]"

save_stage shift_hold
