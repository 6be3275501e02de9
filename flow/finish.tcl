set corners {SS FF}
source flow/libraries.tcl
read_db $build_dir/scan_hold.odb
set ::clock_tree_built 1
read_constraints 0

# fill every gap in the rows, taps kept
# Decap cells first keep the count of fill instances near a tenth of what the narrow fillers alone
# give. Their M1 shapes come after routing, so the router checks and mends the result.
set fill_masters {}
foreach vt {L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_masters ${size}_ASAP7_75t_$vt }
}
filler_placement $fill_masters
check_supplies
set report_dir $build_dir/reports
detailed_route -output_drc $report_dir/finish_drc.rpt -verbose 1
check_placement -verbose
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    incr covered [expr {[[$inst getMaster] getWidth] / $site_width}]
}
set sites 0
foreach row [$block getRows] { incr sites [$row getSiteCount] }
if {$covered != $sites} { error "finish: cells cover $covered of $sites row sites" }
puts "finish: cells and fill cover all $sites row sites"

save_stage finish
write_verilog $build_dir/finish.v

# reports on extracted wires, setup and hold over both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/finish.spef
read_spef $build_dir/finish.spef
report_worst_slack -max > $report_dir/finish_wns.txt
report_tns > $report_dir/finish_tns.txt
report_worst_slack -min > $report_dir/finish_hold.txt
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/finish_endpoints.txt
report_checks -path_delay max -corner SS -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} > $report_dir/finish_paths.txt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/finish_hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/finish_electrical.txt
report_design_area > $report_dir/finish_area.txt
foreach name {wns tns hold area} { puts "finish: [exec cat $report_dir/finish_$name.txt]" }
