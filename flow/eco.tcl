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
    dict for {net pins} [port_leaves] {
        set offsets [lmap pin [lsort -unique $pins] { expr {[arrival [get_pins $pin]] - $mean} }]
        set earliest [tcl::mathfunc::min {*}$offsets]
        set latest [tcl::mathfunc::max {*}$offsets]
        puts [format "eco: %s, %d port registers from %+.1f to %+.1f ps against the mean of %.1f ps" \
            $net [llength $offsets] $earliest $latest $mean]
    }
}

# delay buffer ahead of some clock pins of one net, with an exact undo
proc insert_delay {master loads name net_name} {
    set block [ord::get_db_block]
    set upstream [[lindex $loads 0] getNet]
    set delayed [odb::dbNet_create $block $net_name]
    $delayed setSigType CLOCK
    set buffer [odb::dbInst_create $block $master $name]
    set x_sum 0
    set y_sum 0
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        incr x_sum $x
        incr y_sum $y
        $load disconnect
        $load connect $delayed
    }
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    return [list $buffer $delayed $upstream $loads]
}

proc remove_delay {trial} {
    lassign $trial buffer delayed upstream loads
    foreach load $loads {
        $load disconnect
        $load connect $upstream
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
}

proc offset_range {pins mean} {
    set offsets [lmap pin $pins { expr {[arrival [get_pins $pin]] - $mean} }]
    return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# changed cells legalized, their nets routed again
proc route_changes {inserted} {
    set block [ord::get_db_block]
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
    detailed_route -output_drc $::build_dir/reports/eco_drc.rpt -verbose 1
}

# early leaves against the latest sink
# Routing leaves the sinks of clk some 25 to 30 ps apart, the latest under the row refill's clock
# gates, against a skew target of 25 ps. Every leaf net whose earliest sink comes more than 19 ps
# before the latest sink of the clock, SRAM clock pins included, is made later without bringing a
# sink past 1 ps before the latest: its driver takes the largest smaller buffer that lifts it past
# that point, which also saves power, or else the smallest buffer that does so goes ahead of its
# sinks, else the one that lifts it most. A leaf of chain port registers also stays within 7 ps
# after the mean, for the port check below. Moving the early leaves never makes the latest sink
# later, and the trials are timed as the chain port leaves below are. The 6 ps left to the target
# cover the routing of the changes and the hold repair after them, which moved sinks by up to 3 ps.
# No change may take the slew at a sink past 78 ps at SS: the sign-off holds it to 60 ps at TT, and
# the same pins read 1.39 times as much at SS as at TT on this block.
set skew_window 19.0
set slew_limit 78.0
set delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                 BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
extract_for_timing
set sink_times {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    dict lappend sink_times [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $time]
}
set latest [tcl::mathfunc::max {*}[concat {*}[lmap {net entries} $sink_times { lmap entry $entries { lindex $entry 1 } }]]]
set mean [mean_arrival]
set port_nets [dict keys [port_leaves]]
set floor [expr {$latest - $skew_window}]
set early {}
dict for {net entries} $sink_times {
    set times [lmap entry $entries { lindex $entry 1 }]
    if {[tcl::mathfunc::min {*}$times] < $floor} { dict set early $net [lmap entry $entries { lindex $entry 0 }] }
}
puts [format "eco: latest clk sink at %.1f ps, mean %.1f ps, %d leaves with sinks before %.1f ps" $latest $mean \
    [dict size $early] $floor]
proc sink_slew {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]]
}

set early_choices {}
set driver_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
dict for {net pins} $early {
    lassign [offset_range $pins 0.0] low high
    set ceiling [expr {$net in $port_nets ? min($latest - 1.0, $mean + 7.0) : $latest - 1.0}]
    set loads [lmap pin $pins { $block findITerm $pin }]
    set best ""
    set fallback ""
    set fallback_low $low

    # a smaller driver
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    set original [[$driver getMaster] getName]
    set size [lsearch -exact $driver_sizes $original]
    if {$size > 0} {
        set cell [get_cells [$driver getName]]
        for {set smaller [expr {$size - 1}]} {$smaller >= 0} {incr smaller -1} {
            replace_cell $cell [lindex $driver_sizes $smaller]
            lassign [offset_range $pins 0.0] new_low new_high
            if {[sink_slew $pins] > $slew_limit} break
            if {$new_high <= $ceiling && $new_low >= $floor} {
                set best [list resize [lindex $driver_sizes $smaller] $new_low $new_high]
                break
            }
        }
        replace_cell $cell $original
    }

    # a buffer ahead of the sinks
    if {$best eq ""} {
        foreach cell_name $delay_cells {
            set trial [insert_delay [$db findMaster $cell_name] $loads eco_trial eco_trial_net]
            lassign [offset_range $pins 0.0] new_low new_high
            set slew [sink_slew $pins]
            remove_delay $trial
            if {$new_high > $ceiling || $slew > $slew_limit} continue
            if {$new_low >= $floor} {
                set best [list insert $cell_name $new_low $new_high]
                break
            } elseif {$new_low > $fallback_low} {
                set fallback [list insert $cell_name $new_low $new_high]
                set fallback_low $new_low
            }
        }
        read_spef $build_dir/eco.spef
    }
    if {$best eq ""} { set best $fallback }
    if {$best eq ""} {
        puts [format "eco: %s left at %.1f..%.1f ps, no change fits below %.1f ps" $net $low $high $ceiling]
        continue
    }
    lassign $best kind cell_name new_low new_high
    puts [format "eco: %s, %s %s, from %.1f..%.1f to %.1f..%.1f ps" $net $kind $cell_name $low $high $new_low $new_high]
    dict set early_choices $net [list $kind $cell_name $loads $driver]
}
set inserted {}
set number 0
set resized 0
dict for {net choice} $early_choices {
    lassign $choice kind cell_name loads driver
    if {$kind eq "resize"} {
        $driver swapMaster [$db findMaster $cell_name]
        foreach iterm [$driver getITerms] {
            if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} { lappend inserted $driver [$iterm getNet] }
        }
        incr resized
    } else {
        set trial [insert_delay [$db findMaster $cell_name] $loads eco_leaf_delay_$number eco_leaf_delayed_$number]
        lappend inserted [lindex $trial 0] [lindex $trial 2]
        incr number
    }
}
if {[llength $inserted]} { route_changes $inserted }
puts "eco: $resized early leaf drivers made smaller"
puts "eco: $number early leaf delay buffers inserted"

# chain port registers against the mean arrival
# The routed tree clocks some chain port registers up to 12 ps before the mean, against a target of
# 10 ps either way. The delay of one buffer ranges from about 0 to 30 ps with its size, its place and
# the leaf behind it, and does not grow with size, so every candidate is inserted and timed in turn.
# A buffer goes either ahead of the leaf driver or ahead of the port registers alone. The new short
# nets are estimated from placement, which came within 0.7 ps of the routed result.
extract_for_timing
set window 8.0
set mean [mean_arrival]
set choices {}
port_offsets
dict for {net pins} [port_leaves] {
    set pins [lsort -unique $pins]
    lassign [offset_range $pins $mean] earliest latest
    if {$earliest >= -$window} continue
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    set places [list driver [list [$driver findITerm A]] ports [lmap pin $pins { $block findITerm $pin }]]
    set best ""
    set best_worst [expr {max(-$earliest, abs($latest))}]
    foreach {place loads} $places {
        foreach cell $delay_cells {
            set trial [insert_delay [$db findMaster $cell] $loads eco_trial eco_trial_net]
            lassign [offset_range $pins $mean] low high
            remove_delay $trial
            puts [format "eco: %s, %s ahead of the %s, from %+.1f to %+.1f ps" $net $cell $place $low $high]
            set worst [expr {max(abs($low), abs($high))}]
            if {$worst <= $window && $worst < $best_worst} {
                set best [list $place $cell $low $high]
                set best_worst $worst
            }
        }
    }
    read_spef $build_dir/eco.spef
    if {$best eq ""} {
        puts [format "eco: %s left as it is, no delay lands it within %.0f ps" $net $window]
        continue
    }
    lassign $best place cell low high
    puts [format "eco: %s takes %s ahead of the %s, from %+.1f..%+.1f to %+.1f..%+.1f ps" \
        $net $cell $place $earliest $latest $low $high]
    dict set choices $net [list $place $cell [dict get $places $place] [$driver getName]]
}

set inserted {}
dict for {net choice} $choices {
    lassign $choice place cell loads driver
    if {$place eq "driver"} {
        set trial [insert_delay [$db findMaster $cell] $loads ${driver}_delay ${net}_delayed]
    } else {
        set trial [insert_delay [$db findMaster $cell] $loads ${driver}_port_delay ${net}_ports]
    }
    lappend inserted [lindex $trial 0] [lindex $trial 2]
}

if {[llength $inserted]} { route_changes $inserted }
puts "eco: [expr {[llength $inserted] / 2}] leaf delay buffers inserted"

# hold on the routed block
# The margins are those of the routed stage, from the difference between the flow's extraction and
# the sign-off's on the same routed block.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_on_extracted_wires 25 4 $build_dir/reports/eco_drc.rpt
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
extract_for_timing
port_offsets
check_placement -verbose
check_supplies

save_stage eco
