source views/libraries.tcl
source views/constraints.tcl
source views/netlists.tcl
set source $::env(PAIR_SOURCE)
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set label "pair $source $check $corner"
set pair_dir [expr {[info exists ::env(PAIR_DIR)] ? $::env(PAIR_DIR) : "$views_dir/pair"}]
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

# two abutted instances, or the block alone for its own paths
if {$source eq "alone"} {
    set links {}
    set instances {u_block}
    write_harness [block_ports $netlist] $pair_dir/sulafat_harness.v
    read_corner_libraries $corner
    read_verilog $netlist
    read_verilog $pair_dir/sulafat_harness.v
    link_design sulafat_harness
    read_spef -path u_block $spef
} else {
    set links [write_pair [block_ports $netlist] $pair_dir/sulafat_pair.v]
    set instances {u_west u_east}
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
        set link_spef $pair_dir/links_$corner.spef
        exec python3 views/link_spef.py --spef $spef --links [write_link_list [block_ports $netlist] $pair_dir/links.txt] \
            --clocks clk ring_clk --instances u_west u_east --out $link_spef
        read_spef $link_spef
    }
}

# clocks and derates of the block's constraints, functional mode
# Only the clock edges at the shared pins are given, so the chip's skew between the two instances
# is not counted here.
set keep {{create_clock *} {set_clock_uncertainty *} {set_timing_derate *}}
# The paths inside each instance also keep the bounds between the two clocks.
lappend keep {set_max_delay * -from \[get_clocks *} {set_false_path -hold -from \[get_clocks *}
set drop [expr {$source eq "model" ? {{set_timing_derate *fakeram*}} : {}}]
derive_constraints constraints/func.sdc $pair_dir/pair_$source.sdc $drop $keep
read_sdc $pair_dir/pair_$source.sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The model's clock pins carry the tree's delay, which counts only on a propagated clock.
if {$source eq "model" || [llength [get_pins -of_objects [get_nets [lindex $instances 0]/clk]]] < 64} {
    set_propagated_clock [all_clocks]
}

# Paths start at the clock pins of the instance's registers and SRAMs and end inside it, so the
# paths from the ports and from the other instance are left out.
proc internal_worst {instance side} {
    set starts {}
    foreach pin [all_registers -clock_pins] {
        if {[string match $instance/* [get_full_name $pin]]} { lappend starts $pin }
    }
    puts "pair: $instance has [llength $starts] register and SRAM clock pins"
    set path_ends [find_timing_paths -from $starts -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
        -sort_by_slack]
    foreach path_end $path_ends {
        set end [get_full_name [[$path_end vertex] pin]]
        if {[string match $instance/* $end]} { return [sta::time_sta_ui [$path_end slack]] }
    }
    return ""
}

# worst path across each group of links
set side [expr {$check eq "hold" ? "min" : "max"}]
set groups [expr {$source eq "alone" ? {} : [dict create chain {} ready {} ring {}]}]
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
if {$source ne "alone"} {
    puts "[expr {$failed ? "FAIL" : "PASS"}] $label: worst slack [join $figures {, }]"
}

# worst path inside each instance, launched and captured by its own registers and SRAMs
if {$source ne "model"} {
    set internal {}
    foreach instance $instances {
        set worst [internal_worst $instance $side]
        if {$worst eq ""} {
            lappend internal "$instance none"
            incr failed
            continue
        }
        lappend internal [format "%s %.1f ps" $instance $worst]
        if {$worst < 0} { incr failed }
    }
    puts "[expr {$failed ? "FAIL" : "PASS"}] pair $source internal $check $corner: worst slack [join $internal {, }]"
}
exit [expr {$failed > 0}]
