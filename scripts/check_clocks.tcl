# Insertion delay and skew at SS on both clocks, and the chain port registers against the mean arrival.
# Run in the layout tool: CHECK_DB names the database, CHECK_SPEF its extracted parasitics (else
# they are extracted here, or estimated for a database that is not routed).
source flow/libraries.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints 0
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} elseif {[[ord::get_db_block] designIsRouted]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join $build_dir check_clocks.spef]
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set insertion_limit 350.0
set insertion_target 315.0
set skew_target 25.0
set port_skew_target 10.0
set failures 0
proc check {condition message} {
    puts "[expr {$condition ? {ok  } : {FAIL}}]  $message"
    if {!$condition} { incr ::failures }
}

# Arrival midway between the early and the late edge, which takes the derates out again.
proc arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [list [expr {($early + $late) / 2}] $late]
}

# sinks
# Registers of the tree's mean are the rising-edge flops; macros count for the insertion delay and
# the skew. The specification's limit holds the nominal arrival, and the release targets hold it to
# 315 ps and the late-derated arrival to 350 ps.
foreach clock {clk ring_clk} {
    set registers {}
    set sinks {}
    set worst {0 0 ""}
    set latest_late 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {1 in [lmap out $outputs { sta::is_clock $out }]} continue
        set times [arrival $pin $clock]
        if {$times eq ""} continue
        lassign $times middle late
        if {![get_property $cell is_macro]} { dict set registers [get_full_name $pin] $middle }
        dict set sinks [get_full_name $pin] $middle
        if {$middle > [lindex $worst 0]} { set worst [list $middle $late [get_full_name $pin]] }
        set latest_late [expr {max($latest_late, $late)}]
    }
    set values [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $mean
    lassign $worst latest late name
    check [expr {$latest <= $insertion_limit}] [format \
        "%s insertion delay %.1f ps at %s (%.1f ps with the late derate; mean %.1f, earliest %.1f; limit %.0f)" \
        $clock $latest $name $late $mean [tcl::mathfunc::min {*}$values] $insertion_limit]
    check [expr {$latest <= $insertion_target}] [format "%s insertion delay %.1f ps within the release target of %.0f ps" \
        $clock $latest $insertion_target]
    check [expr {$latest_late <= $insertion_limit}] [format "%s late-derated insertion delay %.1f ps within %.0f ps" \
        $clock $latest_late $insertion_limit]
    set earliest_sink [lindex [lsort -real -stride 2 -index 1 $sinks] 0]
    set earliest [dict get $sinks $earliest_sink]
    set skew [expr {$latest - $earliest}]
    check [expr {$skew <= $skew_target}] [format \
        "%s skew %.1f ps within %.0f ps, from %s at %.1f ps to %s, SRAM clock pins included (%d sinks)" \
        $clock $skew $skew_target $earliest_sink $earliest $name [dict size $sinks]]
    puts [format "FIGURE insertion_delay_%s_ps %.1f" $clock $latest]
    puts [format "FIGURE insertion_delay_late_%s_ps %.1f" $clock $latest_late]
    puts [format "FIGURE skew_%s_ps %.1f" $clock $skew]
}

# chain port registers
# The west registers take chain_in and chain_out_ready, the east ones drive chain_out and chain_in_ready.
set west {}
foreach pin [get_fanout -from [get_ports {chain_in_* chain_out_ready}] -endpoints_only] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {$clock_pin ne ""} { dict set west [get_full_name $clock_pin] 1 }
}
set east {}
foreach pin [get_fanin -to [get_ports {chain_out_* chain_in_ready}] -startpoints_only] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [$pin instance]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {$clock_pin ne ""} { dict set east [get_full_name $clock_pin] 1 }
}
set mean [dict get $means clk]
set worst_skew 0.0
set worst_name ""
foreach {side pins} [list west $west east $east] {
    set offsets {}
    foreach name [dict keys $pins] {
        set times [arrival [get_pins $name] clk]
        if {$times eq ""} continue
        set offset [expr {[lindex $times 0] - $mean}]
        lappend offsets $offset
        if {abs($offset) > abs($worst_skew)} { set worst_skew $offset; set worst_name $name }
    }
    check [expr {[llength $offsets] > 0}] "[llength $offsets] $side chain port registers found"
    if {[llength $offsets]} {
        puts [format "      %s: from %+.1f to %+.1f ps against the mean of %.1f ps" $side \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
    }
}
check [expr {abs($worst_skew) <= $port_skew_target}] [format \
    "chain port registers within %.0f ps of the mean arrival (worst %+.1f ps at %s)" $port_skew_target $worst_skew $worst_name]
puts [format "FIGURE chain_port_skew_ps %.1f" $worst_skew]

# chain port paths
# A chain port's constraint leaves 941 - 28 - 330 = 583 ps inside the block, so a path takes 583 ps
# less its setup slack from the pin to the register or back, counted from the mean clock arrival.
set chain_inside 583.0
set chain_budget [expr {[info exists ::env(CHECK_CHAIN_BUDGET)] ? $::env(CHECK_CHAIN_BUDGET) : 250.0}]
foreach {side selector} [list input [list -from [get_ports {chain_in_* chain_out_ready}]] \
                             output [list -to [get_ports {chain_out_* chain_in_ready}]]] {
    set paths [find_timing_paths {*}$selector -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        check 0 "no timed chain $side path found"
        continue
    }
    set slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
    set inside [expr {$chain_inside - $slack}]
    check [expr {$inside <= $chain_budget}] [format \
        "chain %s paths within %.0f ps inside the block (worst %.1f ps, slack %.1f ps, to %s)" \
        $side $chain_budget $inside $slack [get_full_name [get_property [lindex $paths 0] endpoint]]]
    puts [format "FIGURE chain_%s_inside_ps %.1f" $side $inside]
}

puts "[expr {$failures ? {FAIL} : {PASS}}]: $failures of the clock checks failed"
if {$failures} { exit 1 }
