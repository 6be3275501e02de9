# {direction range name} of each port of the block, from the declarations of its netlist
proc block_ports {netlist} {
    set file [open $netlist]
    set ports {}
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s+sulafat_comp\M} $line]} { set inside 1 }
        if {!$inside} continue
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+)\s*;} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
            break
        }
    }
    close $file
    if {![llength $ports]} { error "no ports of sulafat_comp in $netlist" }
    return $ports
}

# One instance of the block, every port out at the top under its own name.
proc write_harness {ports target} {
    set names [lmap port $ports {lindex $port 2}]
    set file [open $target w]
    puts $file "module sulafat_harness ([join $names {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $file "  $direction $range $name;"
    }
    puts $file "  sulafat_comp u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
}

# Two abutted instances: every chain_out_* and ring_out_* port of the west one drives or takes the
# chain_in_* or ring_in_* port of the east one on a net named link_*. The clocks and the test
# controls are shared top ports, and the remaining ports are left open. Each link is returned with
# the instance pin that receives it.
proc write_pair {ports target} {
    set shared {clk ring_clk scan_en test_mode}
    set kinds {}
    foreach port $ports { dict set kinds [lindex $port 2] [lrange $port 0 1] }
    set links {}
    foreach port $ports {
        lassign $port direction range name
        if {![regexp {^(chain|ring)_out_(.+)$} $name -> bus suffix]} continue
        set partner ${bus}_in_$suffix
        if {![dict exists $kinds $partner]} { error "pair: $name has no partner $partner" }
        lassign [dict get $kinds $partner] partner_direction partner_range
        if {$partner_range ne $range || $partner_direction eq $direction} {
            error "pair: $name ($direction $range) does not fit $partner ($partner_direction $partner_range)"
        }
        set receiver [expr {$direction eq "output" ? "u_east/$partner" : "u_west/$name"}]
        lappend links [list link_${bus}_$suffix $range $name $partner $receiver]
    }
    set file [open $target w]
    puts $file "module sulafat_pair ([join $shared {, }]);"
    foreach name $shared { puts $file "  input $name;" }
    foreach link $links {
        lassign $link net range
        puts $file "  wire $range $net;"
    }
    foreach {instance side} {u_west 2 u_east 3} {
        set connections [lmap name $shared {format ".%s(%s)" $name $name}]
        foreach link $links { lappend connections [format ".%s(%s)" [lindex $link $side] [lindex $link 0]] }
        puts $file "  sulafat_comp $instance ([join $connections {, }]);"
    }
    puts $file "endmodule"
    close $file
    return [lmap link $links {list [lindex $link 0] [lindex $link 4]}]
}

# Each bit of each link as: top net, driving instance and port, receiving instance and port.
proc write_link_list {ports target} {
    set file [open $target w]
    foreach port $ports {
        lassign $port direction range name
        if {![regexp {^(chain|ring)_out_(.+)$} $name -> bus suffix]} continue
        set partner ${bus}_in_$suffix
        set bits {""}
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            set bits {}
            for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits $bit }
        }
        foreach bit $bits {
            set index [expr {$bit eq "" ? "" : "\[$bit\]"}]
            if {$direction eq "output"} {
                puts $file "link_${bus}_$suffix$index u_west $name$index u_east $partner$index"
            } else {
                puts $file "link_${bus}_$suffix$index u_east $partner$index u_west $name$index"
            }
        }
    }
    close $file
    return $target
}
