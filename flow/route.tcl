set corners {SS FF}
source flow/libraries.tcl
read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

set report_dir $build_dir/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# repair on extracted wires
# Hold into the SRAM write data came out 35 ps worse at FF on extracted wires than on global
# routes, so the last repair works on extraction and routes its own changes. The flow's extraction
# reads hold up to 4 ps above the sign-off's on the same routed block, which is the hold margin of
# every repair on extracted wires. It reads setup 7 to 9 ps below the sign-off's, so a setup margin
# of 25 ps keeps the release target of 30 ps at sign-off.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_on_extracted_wires 25 4 $report_dir/route_drc.rpt
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
check_supplies

save_stage route
