source views/libraries.tcl
source views/constraints.tcl
source views/netlists.tcl
set source $::env(PAIR_SOURCE)
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set label "pair $source $check $corner"
set pair_dir $views_dir/pair
file mkdir $pair_dir
set netlist $views_dir/sulafat_comp.v
set inputs [list $netlist]
if {$source eq "model"} {
    lappend inputs $views_dir/sulafat_comp_$corner.lib
} else {
    set spef $::env(PAIR_SPEF)
    lappend inputs $spef
}
foreach input $inputs {
    if {![file exists $input]} {
        puts "FAIL $label: $input is missing"
        exit 1
    }
}

# two abutted instances
set links [write_pair [block_ports $netlist] $pair_dir/sulafat_pair.v]
if {$source eq "model"} {
    read_liberty $views_dir/sulafat_comp_$corner.lib
    read_verilog $pair_dir/sulafat_pair.v
} else {
    read_corner_libraries $corner
    read_verilog $netlist
    read_verilog $pair_dir/sulafat_pair.v
}
link_design sulafat_pair
if {$source eq "flat"} {
    read_spef -path u_west $spef
    read_spef -path u_east $spef
}

# clocks and derates of the block's constraints, functional mode
# Only the clock edges at the shared pins are given, so the chip's skew between the two instances
# is not counted here.
set keep {{create_clock *} {set_clock_uncertainty *} {set_timing_derate *}}
set drop [expr {$source eq "model" ? {{set_timing_derate *fakeram*}} : {}}]
derive_constraints constraints/func.sdc $pair_dir/pair_$source.sdc $drop $keep
read_sdc $pair_dir/pair_$source.sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The model's clock pins carry the tree's delay, which counts only on a propagated clock.
if {$source eq "model" || [llength [get_pins -of_objects [get_nets u_west/clk]]] < 64} {
    set_propagated_clock [all_clocks]
}

# worst path across each group of links
set side [expr {$check eq "hold" ? "min" : "max"}]
set groups [dict create chain {} ready {} ring {}]
foreach link $links {
    lassign $link net receiver
    if {[string match link_chain_ready* $net]} {
        dict lappend groups ready $receiver
    } elseif {[string match link_chain_* $net]} {
        dict lappend groups chain $receiver
    } else {
        dict lappend groups ring $receiver
    }
}
set failed 0
set figures {}
# The links are named by the pins that receive them, since a net between two instances of a
# hierarchy matches no path.
dict for {group receivers} $groups {
    set pins [get_pins [lmap pin $receivers {string cat $pin *}]]
    set path_ends [find_timing_paths -through $pins -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        lappend figures "$group none"
        incr failed
        continue
    }
    set worst [lindex $path_ends 0]
    set slack [sta::time_sta_ui [$worst slack]]
    lappend figures [format "%s %.1f ps" $group $slack]
    if {$slack < 0} { incr failed }
    report_checks -through $pins -path_delay $side -format full_clock_expanded \
        > $pair_dir/${source}_${check}_${corner}_$group.rpt
}
puts "[expr {$failed ? "FAIL" : "PASS"}] $label: worst slack [join $figures {, }]"
exit [expr {$failed > 0}]
