# smaller leaf buffers
# The tree builder drives every cluster of register clock pins with a BUFx12f, and these leaves hold a
# third of the tree's power in their own switching. Most clusters need far less drive, so each leaf
# takes the smallest buffer that keeps the slew at its sinks within 60 ps at SS and none of them
# within 8 ps of the clock's latest sink, which leaves room for what routing adds, so that the
# latency and the skew do not grow. The tree is evened out again afterwards.
set leaf_slew 60.0
set leaf_margin 8.0
set leaf_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

proc leaf_sinks {cell} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set sinks [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    foreach sink $sinks {
        set master [get_property [$sink instance] ref_name]
        if {[regexp {^(BUF|INV|ICG)} $master]} { return {} }
    }
    return $sinks
}

proc leaf_timing {sinks} {
    set slew 0.0
    set arrival 0.0
    foreach sink $sinks {
        set slew [expr {max($slew, [get_property $sink slew_max])}]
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
foreach cell [get_cells clkbuf_*] {
    set sinks [leaf_sinks $cell]
    if {![llength $sinks]} continue
    set original [get_property $cell ref_name]
    set limit [expr {[dict get $latest [get_name [lindex [get_property [lindex $sinks 0] clocks] 0]]] - $leaf_margin}]
    foreach master $leaf_cells {
        replace_cell $cell $master
        lassign [leaf_timing $sinks] new_slew new_arrival
        if {$new_slew <= $leaf_slew && $new_arrival <= $limit} {
            dict incr resized $master
            break
        }
        replace_cell $cell $original
    }
}
puts "clock leaves: $resized"
