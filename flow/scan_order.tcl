source flow/scan_chains.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chain ends as stitched
# The first flop of each chain in the stitch's description holds the net that feeds the chain, port
# buffers and all. At the other end the buffer that drives the scan output takes the new last QN, and
# what stood between it and the old last flop is left without a load.
proc chain_ends {path} {
    set block [ord::get_db_block]
    set file [open $path]
    set text [read $file]
    close $file
    set flops {}
    foreach inst [$block getInsts] {
        dict set flops [string map {\\ ""} [$inst getName]] $inst
    }
    set ends {}
    set number 0
    foreach {match names} [regexp -all -inline {"flops": \[(.*?)\]\}} $text] {
        set names [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $names] { set name }]
        set head [[[dict get $flops [lindex $names 0]] findITerm SI] getNet]
        set port_net [[$block findBTerm "scan_out\[$number\]"] getNet]
        set driver [$port_net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "scan order: scan_out\[$number\] is not driven by a buffer"
        }
        lappend ends [list $head [[$driver getInst] findITerm A]]
        incr number
    }
    return $ends
}

# clock leaves
# Every scan flop is keyed by the net at its clock pin, and each such leaf by its arrival at FF, where
# hold is timed.
proc leaf_arrival {pin clock} {
    with_output_to_variable text {report_arrival -scene FF -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "scan order: no arrival of $clock at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc leaves_of {flops clock} {
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set result {}
    dict for {net members} $leaves {
        set first [lindex $members 0]
        set arrival [leaf_arrival [get_pins [string map {\\ ""} [$first getName]]/CLK] $clock]
        set x 0
        set y 0
        foreach inst $members {
            lassign [$inst getLocation] left bottom
            incr x $left
            incr y $bottom
        }
        lappend result [list $arrival [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $members]
    }
    return $result
}

proc nearest_first {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $items {
            lassign $item item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order $item
        lassign $item x y
        set items [lreplace $items $best $best]
    }
    return $order
}

# order by leaf
# A scan hop from a leaf to one that the clock reaches earlier meets hold on its own, since the
# capture edge comes first. Leaves are therefore taken from the latest to the earliest in bands of
# 3 ps, each band in nearest-first order, and the flops of a leaf in nearest-first order too. Within
# a band a hop may go later by up to 3 ps, which the flop's own clock-to-output covers.
set band_ps 3.0
proc leaf_order {flops clock} {
    set leaves [lsort -real -decreasing -index 0 [leaves_of $flops $clock]]
    set x 0
    set y 0
    set order {}
    while {[llength $leaves]} {
        set top [lindex $leaves 0 0]
        set band {}
        while {[llength $leaves] && [lindex $leaves 0 0] >= $top - $::band_ps} {
            lassign [lindex $leaves 0] arrival leaf_x leaf_y members
            lappend band [list $leaf_x $leaf_y $members]
            set leaves [lrange $leaves 1 end]
        }
        foreach leaf [nearest_first $band $x $y] {
            set places [lmap inst [lindex $leaf 2] { concat [$inst getLocation] $inst }]
            foreach place [nearest_first $places $x $y] {
                lassign $place x y inst
                lappend order $inst
            }
        }
    }
    return $order
}

# scan flops by domain
set core_flops {}
set ring_flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    dict set domain $inst $clock
    switch $clock {
        clk { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default { error "scan order: [$inst getName] has no clock from a port (found '$clock')" }
    }
}

set chains [cut_chains [leaf_order $core_flops clk] 7]
lappend chains [leaf_order $ring_flops ring_clk]

# stitch again
# Buffers and inverters that only fed a scan input or the old end of a chain are left without a load,
# and are removed.
set ends [chain_ends $build_dir/scan_chains.json]
if {[llength $ends] != [llength $chains]} { error "scan order: [llength $ends] chains stitched, [llength $chains] ordered" }
set old_inputs {}
foreach members $chains {
    foreach inst $members {
        set iterm [$inst findITerm SI]
        lappend old_inputs [[$iterm getNet] getName]
        $iterm disconnect
    }
}

set description {}
set number 0
foreach members $chains end $ends {
    lassign $end previous tail
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    lappend old_inputs [[$tail getNet] getName]
    set buffer [$tail getInst]
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $tail disconnect
    $tail connect $previous
    $buffer setDoNotTouch $held
    set clock [dict get $domain [lindex $members 0]]
    lappend description [dict create chain $number clock $clock scan_in "scan_in\[$number\]" \
        scan_out "scan_out\[$number\]" length [llength $members] inversions [llength $members] \
        flops [lmap inst $members {string map {\\ ""} [$inst getName]}]]
    puts "scan order: chain $number, $clock, [llength $members] flops"
    incr number
}

set removed 0
set nets [lsort -unique $old_inputs]
while {[llength $nets]} {
    set next {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            incr removed
            if {$input ne "NULL"} { lappend next [$input getName] }
        }
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    set nets [lsort -unique $next]
}
puts "scan order: $removed buffers left without a load removed"

write_chain_description $build_dir/scan_chains_cts.json $description
