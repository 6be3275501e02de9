set corners {SS FF}
source flow/libraries.tcl
read_db $build_dir/eco.odb
set ::clock_tree_built 1

# hold in shift mode on the routed block
# scan_en is an input of both test clocks in shift mode, and its tree reaches every scan flop. The
# placement stage repairs its hold once, and routing moves it again, so it is repaired on extracted
# wires here, under the shift constraints alone.
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set report_dir $build_dir/reports
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_on_extracted_wires 0 4 $report_dir/scan_hold_drc.rpt
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
check_placement -verbose
check_supplies

report_worst_slack -min > $report_dir/scan_hold.txt
report_checks -path_delay min -corner FF -group_path_count 5 -endpoint_path_count 1 -format end > $report_dir/scan_hold_endpoints.txt
puts "scan_hold: [exec cat $report_dir/scan_hold.txt]"

save_stage scan_hold
