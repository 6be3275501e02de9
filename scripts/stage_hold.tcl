set stage $::env(HOLD_STAGE)
set table $::env(HOLD_TABLE)
set cell_table $::env(HOLD_CELLS)
set corners {SS FF}
source flow/libraries.tcl
if {![file exists $build_dir/$stage.odb]} { error "stage hold: $build_dir/$stage.odb is missing" }
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints

# parasitics as the stage read them
# Global route estimates come from the routes saved with the stage. Routing the saved placement again
# gave other routes, which read the worst hold 1.2 ps below the stage's own report.
switch $stage {
    cts - shift_hold {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_route {
        set_routing_layers -signal M2-M7 -clock M4-M7
        estimate_parasitics -global_routing
    }
    eco {
        if {![file exists $build_dir/eco.spef]} { error "stage hold: $build_dir/eco.spef is missing" }
        read_spef $build_dir/eco.spef
    }
    route - scan_hold {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef [file rootname $table].spef
        read_spef [file rootname $table].spef
    }
    default { error "stage hold: no parasitics for a stage named $stage" }
}

# worst hold slack of every endpoint at FF
set ends [find_timing_paths -path_delay min -scenes FF -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} { error "stage hold: no hold check at FF in $stage" }
set output [open $table.new w]
puts $output "endpoint\tslack_ps"
foreach end $ends {
    puts $output "[get_full_name [[$end path] pin]]\t[format %.3f [expr {[$end slack] * 1e12}]]"
}
close $output
file rename -force $table.new $table

# cells of the stage, to tell which endpoints later stages changed
set output [open $cell_table.new w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $output "[$inst getName]\t[[$inst getMaster] getName]"
}
close $output
file rename -force $cell_table.new $cell_table
puts "stage hold $stage: [llength $ends] endpoints in $table"
