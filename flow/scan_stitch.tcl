source flow/libraries.tcl
read_db $build_dir/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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
        default { error "scan stitch: [$inst getName] has no clock from a port (found '$clock')" }
    }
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

# order by location
# The flops are taken in bands 5.4 um high, west to east and back, so that each chain of a domain
# covers one stretch of the die.
proc serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / (5.4 * $::dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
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

set chains [cut_chains [serpentine $core_flops] 7]
lappend chains [serpentine $ring_flops]

# stitch
# Each chain runs from scan_in[i] through the flops, each SI taking the previous QN, to a buffer on
# scan_out[i] in place of the constant that the RTL ties there.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set description {}
set number 0
foreach members $chains {
    set previous [port_net "scan_in\[$number\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_net [port_net "scan_out\[$number\]"]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set old [$iterm getInst]
        set inputs {}
        foreach term [$old getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
        }
        odb::dbInst_destroy $old
        foreach tie_net $inputs {
            if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
                odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbNet_destroy $tie_net
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set clock [dict get $domain [lindex $members 0]]
    lappend description [dict create chain $number clock $clock scan_in "scan_in\[$number\]" \
        scan_out "scan_out\[$number\]" length [llength $members] inversions [llength $members] \
        flops [lmap inst $members {string map {\\ ""} [$inst getName]}]]
    puts "scan chain $number: $clock, [llength $members] flops"
    incr number
}

# hand-off description
set out [open $build_dir/scan_chains.json w]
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

# checks of the flow through global placement
check_supplies
read_constraints
check_constrained

write_verilog $build_dir/scan_stitch.v
save_stage scan_stitch
