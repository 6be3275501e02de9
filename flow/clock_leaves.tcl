# smaller tree buffers
# The tree builder drives every cluster of register clock pins with a BUFx12f, and these leaves hold
# two thirds of the tree's power. Most clusters need far less drive, and so do many buffers above
# them that feed a few others over a short wire. Each buffer of the tree, leaves first, takes the
# smallest buffer that keeps the slew at the pins it drives within 60 ps at SS and none of the
# registers below it within 8 ps of the clock's latest sink, which leaves room for what routing
# adds, so that the latency and the skew do not grow. The tree is evened out again afterwards.
set leaf_slew 60.0
set leaf_margin 8.0
set leaf_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

proc driven_pins {cell} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    return [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
}

# the register and SRAM clock pins below a cell of the tree
proc tree_sinks {cell} {
    set sinks {}
    foreach pin [driven_pins $cell] {
        set below [$pin instance]
        if {[regexp {^(BUF|INV|ICG)} [get_property $below ref_name]]} {
            lappend sinks {*}[tree_sinks $below]
        } else {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc leaf_timing {cell sinks} {
    set slew 0.0
    foreach pin [driven_pins $cell] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set arrival 0.0
    foreach sink $sinks {
        set arrival [expr {max($arrival, [get_property $sink arrival_max_rise])}]
    }
    return [list $slew $arrival]
}

set resized {}
set latest {}
foreach clock {clk ring_clk} {
    set arrival 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    }
    dict set latest $clock $arrival
}
# leaves first, then the levels above them
set cells {}
foreach cell [get_cells clkbuf_*] {
    set leaf 1
    foreach pin [driven_pins $cell] {
        if {[regexp {^(BUF|INV|ICG)} [get_property [$pin instance] ref_name]]} { set leaf 0; break }
    }
    lappend cells [list $leaf $cell]
}
foreach entry [lsort -integer -decreasing -index 0 $cells] {
    set cell [lindex $entry 1]
    set sinks [tree_sinks $cell]
    if {![llength $sinks]} continue
    set original [get_property $cell ref_name]
    if {[lsearch -exact $leaf_cells $original] >= 0} continue
    set limit [expr {[dict get $latest [get_property [lindex [get_property [lindex $sinks 0] clocks] 0] name]] - $leaf_margin}]
    foreach master $leaf_cells {
        replace_cell $cell $master
        lassign [leaf_timing $cell $sinks] new_slew new_arrival
        if {$new_slew <= $leaf_slew && $new_arrival <= $limit} {
            dict incr resized $master
            break
        }
        replace_cell $cell $original
    }
}
puts "clock tree buffers made smaller: $resized"
