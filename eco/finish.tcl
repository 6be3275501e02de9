set corners {SS FF}
source eco/common.tcl
read_db $build_dir/repair.odb
set ::clock_tree_built 1
read_constraints 0
set block [ord::get_db_block]
set report_dir $build_dir/reports

# rows stay covered
# Every new cell took the place of fill, so the rows must still be covered end to end, as
# flow/finish.tcl checks for the block.
check_placement -verbose
check_supplies
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    incr covered [expr {[[$inst getMaster] getWidth] / $site_width}]
}
set sites 0
foreach row [$block getRows] { incr sites [$row getSiteCount] }
if {$covered != $sites} { error "eco: cells cover $covered of $sites row sites" }
puts "eco: cells and fill cover all $sites row sites"

# what the ECO changed
# The cells added are those of the stages that still stand, and the count of instances must equal
# release 1.1's less the fill taken out plus what was added.
set added {}
foreach name [read_list $build_dir/repair_cells.txt] {
    if {[$block findInst [db_name $name]] ne "NULL"} { lappend added $name }
}
set removed {}
foreach path [list $build_dir/place_removed.tsv $build_dir/repair_removed.tsv] {
    foreach line [lrange [read_list $path] 1 end] { lappend removed $line }
}
set file [open $build_dir/eco_removed.tsv w]
puts $file "instance\tmaster"
foreach line $removed { puts $file $line }
close $file

set base_count ""
set file [open $base_dir/finish.def]
while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> base_count]} break
}
close $file
if {$base_count eq ""} { error "eco: no COMPONENTS line in $base_dir/finish.def" }
set count [llength [$block getInsts]]
if {$count != $base_count - [llength $removed] + [llength $added]} {
    error "eco: $count instances, but release 1.1 had $base_count, less [llength $removed] removed and [llength $added] added"
}

set kinds {}
foreach name $added {
    set master [[[find_inst $name] getMaster] getName]
    switch -glob -- $name {
        *.u_spare.* { dict incr kinds "spare ties" }
        *.u_tie.* { dict incr kinds ties }
        eco_hold_* { dict incr kinds "hold buffers" }
        eco_fill_* { dict incr kinds fill }
        default { dict incr kinds [expr {[string match SDF* $master] ? "registers" : "logic"}] }
    }
}
set nets [read_list $build_dir/repair_nets.txt]
# layers that carry wire of the routed nets, vias into the cells' M1 pins aside
set layers {}
foreach name $nets {
    set wire [[find_net $name] getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set point 0
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            if {$point} { dict set layers [[$decoder getLayer] getName] 1 }
            set point 1
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set point 1
        }
    }
}
set summary [list \
    "cells added [llength $added]: [join [lmap {kind number} $kinds { format "%d %s" $number $kind }] {, }]" \
    "cells removed [llength $removed] (fill, listed in eco_removed.tsv)" \
    "cells resized 0, cells moved 0" \
    "nets routed again [llength $nets] on [join [lsort [dict keys $layers]] { }]"]
write_list $report_dir/eco_changes.txt $summary
write_list $build_dir/finish_cells.txt $added
foreach line $summary { puts "eco: $line" }

save_stage finish
write_verilog $build_dir/finish.v

# reports on the flow's extraction, func and then shift, each at SS and FF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/finish.spef
read_spef $build_dir/finish.spef
report_worst_slack -max > $report_dir/finish_wns.txt
report_tns > $report_dir/finish_tns.txt
report_worst_slack -min > $report_dir/finish_hold.txt
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/finish_endpoints.txt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/finish_hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/finish_electrical.txt
report_design_area > $report_dir/finish_area.txt
foreach name {wns tns hold area} { puts "eco: func [exec cat $report_dir/finish_$name.txt]" }

# clock slew on the leaves that gained a register
# The sign-off holds clock pins to 60 ps at TT, which is 78 ps at SS on this block.
set slew_limit 78.0
set lines {}
foreach name $nets {
    if {![string match clknet_* $name]} continue
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    lappend lines [format "%s %.1f ps" $name $worst]
    if {$worst > $slew_limit} {
        foreach suffix {odb def v spef} { file delete $build_dir/finish.$suffix }
        error "eco: clock slew of $worst ps on $name, over $slew_limit ps at SS"
    }
}
write_list $report_dir/eco_clock_slew.txt $lines
foreach line $lines { puts "eco: clock leaf $line" }

set_mode shift
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
read_spef $build_dir/finish.spef
report_worst_slack -max > $report_dir/finish_shift_wns.txt
report_worst_slack -min > $report_dir/finish_shift_hold.txt
report_checks -path_delay min -corner FF -group_path_count 5 -endpoint_path_count 1 -format end > $report_dir/finish_shift_hold_endpoints.txt
foreach name {wns hold} { puts "eco: shift [exec cat $report_dir/finish_shift_$name.txt]" }

