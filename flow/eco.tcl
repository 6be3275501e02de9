set corners {SS FF}
source flow/libraries.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/eco.spef
    read_spef $::build_dir/eco.spef
}

# arrival at SS midway between the early and the late edge
proc arrival {pin} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} { return "" }
    return [expr {($early + $late) / 2}]
}

proc mean_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        set total [expr {$total + $time}]
        incr count
    }
    return [expr {$total / $count}]
}

# leaf nets of the chain port registers
proc port_leaves {} {
    set pins {}
    foreach pin [get_fanout -from [get_ports {chain_in_* chain_out_ready}] -endpoints_only] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend pins {*}[get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
    }
    foreach pin [get_fanin -to [get_ports {chain_out_* chain_in_ready}] -startpoints_only] {
        if {[get_property $pin direction] ne "input"} continue
        lappend pins {*}[get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
    }
    set leaves {}
    foreach pin $pins {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    return $leaves
}

proc port_offsets {} {
    set mean [mean_arrival]
    set found {}
    dict for {net pins} [port_leaves] {
        set offsets [lmap pin [lsort -unique $pins] { expr {[arrival [get_pins $pin]] - $mean} }]
        set earliest [tcl::mathfunc::min {*}$offsets]
        set latest [tcl::mathfunc::max {*}$offsets]
        puts [format "eco: %s, %d port registers from %+.1f to %+.1f ps against the mean of %.1f ps" \
            $net [llength $offsets] $earliest $latest $mean]
        dict set found $net $earliest
    }
    return $found
}

# chain port registers against the mean arrival
# The routed tree clocks the chain port registers up to 10 ps before the mean, against a target of
# 10 ps either way. A leaf with a port register over 8 ps early gets a buffer ahead of its driver,
# which delays that leaf alone by about 15 ps. Sizing the driver down moved them by under 3 ps.
extract_for_timing
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set inserted {}
dict for {net earliest} [port_offsets] {
    if {$earliest >= -8.0} continue
    set driver [[$block findNet $net] getFirstOutput]
    set leaf [$driver getInst]
    set input [$leaf findITerm A]
    set upstream [$input getNet]
    set delayed [odb::dbNet_create $block ${net}_delayed]
    $delayed setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master [$leaf getName]_delay]
    $input disconnect
    $input connect $delayed
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $delayed
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inserted $buffer $upstream
}

if {[llength $inserted]} {
    # Only the new buffers move: every other cell is locked while they are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_supplies

    global_route -start_incremental
    foreach {buffer upstream} $inserted {
        if {[$upstream getWire] ne "NULL"} { odb::dbWire_destroy [$upstream getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

    # The later capture eats into the hold margin of the chain inputs, which hold repair restores.
    repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -setup_margin 5 -hold_margin 5 -route_args [list -output_drc $build_dir/reports/eco_drc.rpt]
    extract_for_timing
    port_offsets
}
puts "eco: [expr {[llength $inserted] / 2}] leaf delay buffers inserted"
check_placement -verbose
check_supplies

save_stage eco
