source views/libraries.tcl
source views/constraints.tcl
source views/netlists.tcl
set side $::env(CHECK_SIDE)
set netlist $views_dir/sulafat_comp.v
set model $views_dir/sulafat_comp_$corner.lib
set spef $::env(CHECK_SPEF)
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$views_dir/check"}]
file mkdir $check_dir
foreach input [list $netlist $model $spef] {
    if {![file exists $input]} { error "port timing: $input is missing" }
}

# The block at this corner with its own parasitics, or its model in a harness of the same ports.
# Port delays count from the clock's edge at the port in both. The model's checks carry the block's
# derates and its output arcs take the common derate here, as at the chip, while the SRAM derate
# finds no cell to match in it.
set ::clock_tree_built 0
if {$side eq "block"} {
    read_corner_libraries $corner
    read_verilog $netlist
    link_design sulafat_comp
    read_spef $spef
    set drop {{set_driving_cell *}}
} else {
    read_liberty $model
    write_harness [block_ports $netlist] $check_dir/harness.v
    read_verilog $check_dir/harness.v
    link_design sulafat_harness
    set drop {{set_driving_cell *} {set_timing_derate *fakeram*}}
}
set sdc_file $check_dir/ports_${corner}_$side.sdc
derive_constraints constraints/func.sdc $sdc_file $drop
bound_resets_from_pin $sdc_file
read_sdc $sdc_file

# The model's clock pins carry the tree's delay, which counts only on a propagated clock.
if {$side eq "model" || [llength [get_pins -of_objects [get_nets clk]]] < 64} {
    set_propagated_clock [all_clocks]
}

# worst setup and hold slack of every data port, in the constraints' ps
# An exception from a port also ends paths on pins that case analysis cuts off, which no register
# or port checks. Those ends are skipped, so that only real port timing is compared.
proc real_end {path_end} {
    if {![$path_end is_path_delay]} { return 1 }
    set pin [[$path_end path] pin]
    if {[get_property $pin is_port]} { return 1 }
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    foreach arcs [$cell timing_arc_sets] {
        if {[[$arcs to] name] eq [get_property $pin lib_pin_name] && [regexp {setup|hold|recovery|removal} [$arcs role]]} {
            return 1
        }
    }
    return 0
}

proc port_slack {port side} {
    foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
        if {[real_end $path_end]} { return [format %.2f [sta::time_sta_ui [$path_end slack]]] }
    }
    return "-"
}

proc property_slack {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e20} { return "-" }
    return [format %.2f $value]
}

set table [open $check_dir/ports_${corner}_$side.txt w]
set clock_ports [get_ports {clk ring_clk}]
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in [lmap clock $clock_ports {get_full_name $clock}]} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set setup [port_slack $port max]
        set hold [port_slack $port min]
    } else {
        set setup [property_slack $port max]
        set hold [property_slack $port min]
    }
    puts $table "[get_full_name $port] $direction $setup $hold"
}

# clock insertion at each clock pin slew, earliest and latest register, rising edge
# The model's clock tree paths hold nominal delays from the pin, so the block's derates are taken
# off here, after its port slacks, and each slew is set at the clock port with no driving cell. The
# earliest register is still timed early and the latest late, as in the model, and the two differ
# even without derates through the cells' pin capacitance ranges.
set clocks $::env(CHECK_CLOCKS)
set slews $::env(CHECK_SLEWS)

proc block_insertion {clock slew file} {
    set_input_transition $slew [get_ports $clock]
    report_clock_latency -clock $clock -digits 3 > $file
    set input [open $file]
    set text [read $input]
    close $input
    set start [string first "rise -> rise" $text]
    if {$start < 0 || ![regexp -line -start $start {^\s*([-\d.]+)\s+([-\d.]+) latency$} $text -> least greatest]} {
        return {- -}
    }
    return [list $least $greatest]
}

proc group_end {text start} {
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    return -1
}

proc numbers {text} { regexp -all -inline {[-\d.eE+]+} $text }

# the rising table of a clock tree path, interpolated at the slew along its own template's index
proc model_insertion {clock slew text} {
    set pin [string first "pin(\"$clock\")" $text]
    if {$pin < 0} { return {- -} }
    set pin_end [group_end $text $pin]
    set found {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $pin]
        if {$at < 0 || $at > $pin_end || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $text -> template values]} {
            return {- -}
        }
        set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template]
        if {![regexp $pattern $text -> index]} { return {- -} }
        set index [numbers $index]
        set values [numbers $values]
        if {[llength $index] != [llength $values] || $slew < [lindex $index 0] || $slew > [lindex $index end]} { return {- -} }
        for {set upper 1} {$upper < [llength $index] - 1 && [lindex $index $upper] < $slew} {incr upper} {}
        lassign [lrange $index $upper-1 $upper] low high
        lassign [lrange $values $upper-1 $upper] low_value high_value
        lappend found [format %.3f [expr {$low_value + ($high_value - $low_value) * ($slew - $low) / ($high - $low)}]]
    }
    return $found
}

if {$side eq "block"} {
    unset_timing_derate
} else {
    set input [open $model]
    set model_text [read $input]
    close $input
}
foreach clock $clocks {
    foreach slew $slews {
        if {$side eq "block"} {
            lassign [block_insertion $clock $slew $check_dir/latency_${corner}_${clock}_$slew.txt] least greatest
        } else {
            lassign [model_insertion $clock $slew $model_text] least greatest
        }
        puts $table "$clock:$slew insertion $least $greatest"
    }
}
close $table
puts "port timing $corner $side: [llength [concat [all_inputs] [all_outputs]]] ports in $check_dir/ports_${corner}_$side.txt"
