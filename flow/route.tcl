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
# routes, so the last repair works on extraction and routes its own changes.
repair_on_extracted_wires 5 5 $report_dir/route_drc.rpt
check_supplies

save_stage route
