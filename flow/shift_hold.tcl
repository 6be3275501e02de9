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

# scan enable root delay
# scan_en is timed from the core clock's mean arrival, and its tree reaches the SE pins of the latest
# leaves within a few ps of hold once routed. Repair per endpoint then buffered some 2,000 branches
# of the tree. A delay buffer at the port lifts every SE path at once, so the root is delayed until
# the earliest of them has 30 ps of hold here.
proc scan_enable_hold {} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1 -sort_by_slack]
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set root_net [get_full_name [get_nets -of_objects [get_ports scan_en]]]
set delays {}
for {set stage 0} {$stage < 3 && [scan_enable_hold] < 30} {incr stage} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $root_net -buffer_name scan_enable_delay \
        -net_name scan_enable_delayed]
    lappend delays $buffer
    estimate_parasitics -placement
}
foreach buffer $delays { set_dont_touch $buffer }
puts [format "shift_hold: %d scan enable delay buffers, earliest SE path %.1f ps of hold" $stage [scan_enable_hold]]
detailed_placement

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 0
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement
check_placement -verbose
check_supplies

set report_dir $build_dir/reports
file mkdir $report_dir
report_worst_slack -min > $report_dir/shift_hold.txt
report_checks -path_delay min -corner FF -group_path_count 5 -endpoint_path_count 1 -format end > $report_dir/shift_hold_endpoints.txt
puts "shift_hold: [exec cat $report_dir/shift_hold.txt]"

save_stage shift_hold
