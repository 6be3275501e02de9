source views/libraries.tcl
set mode $::env(SDC_MODE)
set side $::env(SDC_SIDE)
set sdc_file $::env(SDC_FILE)
set spef $::env(CHECK_SPEF)
set netlist $views_dir/sulafat_comp.v
set check_dir $views_dir/sdc
file mkdir $check_dir
foreach input [list $netlist $spef $sdc_file] {
    if {![file exists $input]} { error "sdc timing: $input is missing" }
}

# the routed block at one corner, with the sign-off's settings of the constraints
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(CHAIN_PORT_BUDGET)
read_corner_libraries $corner
read_verilog $netlist
link_design sulafat_comp
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# clock arrival at each clock's reference register, for the hand-off constraints
if {$side eq "project"} {
    set table [open $check_dir/arrival_${mode}_$corner.txt w]
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_name $clock]]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} { error "sdc timing: [get_name $clock] has no reference register" }
        set pin [lindex $words $at+1]
        puts $table [list [get_name $clock] [get_full_name $pin] \
            [format %.3f [get_property $pin arrival_max_rise]] [format %.3f [get_property $pin arrival_min_rise]]]
    }
    close $table
}

# worst slack of every path group and every port
proc slack_of {path_ends} {
    set worst ""
    foreach path_end $path_ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

set rows {}
foreach group [lsort [sta::path_group_names]] {
    foreach check {max min} {
        lappend rows [list group $group $check \
            [slack_of [find_timing_paths -path_group [list $group] -path_delay $check -group_path_count 1]]]
    }
}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                  [concat [all_inputs] [all_outputs]]] {
    foreach check {max min} {
        set value [get_property $port slack_$check]
        lappend rows [list port [get_full_name $port] $check \
            [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "-"}]]
    }
}
set table_file $check_dir/timing_${mode}_${corner}_$side.txt
set table [open $table_file.new w]
puts $table [join $rows "\n"]
close $table
file rename -force $table_file.new $table_file
puts "sdc timing $mode $corner $side: [llength $rows] slacks in $table_file"
