# the clock port behind a pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# the register or port behind a data pin, through buffers and inverters
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] in {rst_n ring_rst_n} ? "reset" : "port"}] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [$inst getITerms]] > 4} { return logic }
        set net [$input getNet]
    }
    return logic
}

# A synchronizer's first stage takes its data from the other clock or from a reset pin. It must not
# end a chain, since the scan output would load it beside its second stage.
proc first_stage {inst} {
    set source [data_source [$inst findITerm D]]
    if {$source eq "reset"} { return 1 }
    if {$source in {port none logic}} { return 0 }
    if {[dict exists $::domain $source]} {
        set clock [dict get $::domain $source]
    } elseif {[$source findITerm CLK] ne "NULL"} {
        set clock [clock_source [$source findITerm CLK]]
    } else {
        return 0
    }
    return [expr {[dict get $::domain $inst] ne $clock}]
}

proc cut_chains {flops count} {
    set chains {}
    set total [llength $flops]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        if {[first_stage [lindex $members end]]} {
            for {set back [expr {[llength $members] - 2}]} {$back >= 0} {incr back -1} {
                if {![first_stage [lindex $members $back]]} break
            }
            if {$back < 0} { error "scan stitch: chain $chain holds only first stages" }
            set last [lindex $members $back]
            set members [concat [lreplace $members $back $back] [list $last]]
        }
        lappend chains $members
        set start $end
    }
    return $chains
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# chain description for the hand-off
proc write_chain_description {path description} {
    set out [open $path w]
    puts $out "\{\"chains\": \["
    set first 1
    foreach chain $description {
        if {!$first} { puts $out "," }
        set first 0
        set flops [join [lmap name [dict get $chain flops] {format "\"%s\"" [string map {\\ \\\\ \" \\\"} $name]}] ",\n    "]
        puts -nonewline $out [format "  \{\"chain\": %d, \"clock\": \"%s\", \"scan_in\": \"%s\", \"scan_out\": \"%s\", \"length\": %d, \"inverting_stages\": %d, \"enable\": \"scan_en\", \"enable_level\": 1,\n   \"flops\": \[\n    %s\]\}" \
            [dict get $chain chain] [dict get $chain clock] [dict get $chain scan_in] [dict get $chain scan_out] \
            [dict get $chain length] [dict get $chain inversions] $flops]
    }
    puts $out "\n\]\}"
    close $out
}
