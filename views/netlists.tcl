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
