set corners {SS FF}
source eco/common.tcl
read_db $build_dir/place.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# the nets whose pins changed, and no other, are routed again
set names [read_list $build_dir/place_nets.txt]
global_route -start_incremental
set destroyed 0
foreach name $names {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental
puts "eco: [llength $names] nets to route, $destroyed of them had wires"
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_supplies

save_eco_stage route
