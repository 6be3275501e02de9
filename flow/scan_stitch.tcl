source flow/libraries.tcl
read_db $build_dir/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_chains.tcl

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

set chains [cut_chains [serpentine $core_flops] 7]
lappend chains [serpentine $ring_flops]

# stitch
# Each chain runs from scan_in[i] through the flops, each SI taking the previous QN, to a buffer on
# scan_out[i] in place of the constant that the RTL ties there.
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

write_chain_description $build_dir/scan_chains.json $description

# checks of the flow through global placement
check_supplies
read_constraints
check_constrained

write_verilog $build_dir/scan_stitch.v
save_stage scan_stitch
