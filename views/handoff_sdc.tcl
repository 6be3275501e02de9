# A self-contained copy of a mode's constraints for the chip at one corner. The project's SDC runs in
# a child interpreter whose SDC commands only record themselves, so its variables, conditions and
# sourced project files come out as plain commands. Port delays that count from a reference register
# are moved to the clock port with the arrival that the routed block's timing at this corner found
# at that register.
lassign $argv source_sdc corner arrival_file database target
if {$target eq ""} {
    puts stderr "usage: tclsh views/handoff_sdc.tcl SDC CORNER ARRIVALS DATABASE TARGET"
    exit 2
}

# {clock {pin late early}} at one corner
proc read_arrivals {file} {
    set arrivals {}
    set input [open $file]
    while {[gets $input line] >= 0} {
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] ||
            ![string is double -strict [lindex $line 3]]} {
            error "hand-off sdc: unreadable line in $file: $line"
        }
        dict set arrivals [lindex $line 0] [lrange $line 1 end]
    }
    close $input
    if {![dict size $arrivals]} { error "hand-off sdc: no clock arrivals in $file" }
    return $arrivals
}
set arrivals [read_arrivals $arrival_file]

set objects {get_ports get_clocks get_pins get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks all_registers}
set commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
              set_clock_groups set_propagated_clock set_case_analysis set_load set_driving_cell set_input_transition
              set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path set_max_transition
              set_max_fanout set_max_capacitance set_input_delay set_output_delay group_path}
set tokens {}
set output {}

proc word {text} {
    if {[dict exists $::tokens $text] || [regexp {^[-A-Za-z0-9_.*/]+$} $text]} { return $text }
    return "{$text}"
}

proc object {command args} {
    set text "\[[join [concat $command [lmap arg $args {word $arg}]]]\]"
    dict set ::tokens $text 1
    return $text
}

proc record {command args} {
    if {$command in {set_input_delay set_output_delay}} {
        set at [lsearch -exact $args -reference_pin]
        if {$at >= 0} {
            foreach line [resolve $command $args $at] { lappend ::output $line }
            return
        }
    }
    lappend ::output [join [concat $command [lmap arg $args {word $arg}]]]
    if {$command eq "create_clock"} {
        set at [lsearch -exact $args -name]
        lappend ::output "set_propagated_clock \[get_clocks [word [lindex $args $at+1]]\]"
    }
}

# A maximum delay carries the late arrival and a minimum delay the early one, as the block's own
# timing takes them. An input arrives later by the arrival, and an output is required earlier by it.
proc resolve {command words at} {
    set reference [lindex $words $at+1]
    if {![regexp {^@mean_arrival:(.+)$} $reference -> clock]} {
        error "hand-off sdc: $command names the register $reference, which the hand-off can't resolve"
    }
    set words [lreplace $words $at $at+1]
    if {"-clock_fall" in $words} { error "hand-off sdc: $command -clock_fall with a reference register" }
    set positional {}
    set options {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set item [lindex $words $index]
        if {$item eq "-clock"} {
            lappend options $item [lindex $words [incr index]]
        } elseif {[string match -* $item] && ![string is double -strict $item]} {
            lappend options $item
        } else {
            lappend positional $item
        }
    }
    if {[llength $positional] != 2} { error "hand-off sdc: $command $words has no delay and port list" }
    lassign $positional delay ports
    set sides {}
    set flags {}
    foreach option $options {
        if {$option in {-max -min}} { lappend sides $option } else { lappend flags $option }
    }
    if {![llength $sides]} { set sides {-max -min} }
    set lines {}
    if {![dict exists $::arrivals $clock]} { error "hand-off sdc: no arrival of $clock" }
    foreach side $sides {
        set arrival [lindex [dict get $::arrivals $clock] [expr {$side eq "-max" ? 1 : 2}]]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set value [format %.3f [expr {$delay + $sign * $arrival}]]
        lappend lines [join [list $command {*}[lmap arg [list {*}$flags $side $value] {word $arg}] [word $ports]]]
    }
    return $lines
}

# at_mean_arrival measures the clock when the constraints are read. Here it returns a marker that
# resolve replaces, and the file that defines it is not sourced.
proc mean_arrival {clock} { return [list -clock $clock -reference_pin @mean_arrival:$clock] }

proc evaluate_file {path} {
    set input [open $path]
    set lines [split [read $input] "\n"]
    close $input
    set command ""
    foreach line $lines {
        append command $line "\n"
        if {![info complete $command]} continue
        set text [string trim $command]
        set command ""
        if {$text eq ""} {
            if {[lindex $::output end] ne ""} { lappend ::output "" }
        } elseif {[string match "#*" $text]} {
            lappend ::output $text
        } else {
            ::constraints eval $text
        }
    }
    if {[string trim $command] ne ""} { error "hand-off sdc: $path ends inside a command" }
}

proc source_file {path} {
    if {[string match constraints/* $path]} {
        evaluate_file $path
    } elseif {![string match */sdc.tcl $path]} {
        error "hand-off sdc: the constraints source $path, which the hand-off can't follow"
    }
}

# The layout's own settings of the constraints are cleared, as at sign-off.
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(CHAIN_PORT_BUDGET)
interp create constraints
foreach command $objects { interp alias constraints $command {} object $command }
foreach command $commands { interp alias constraints $command {} record $command }
interp alias constraints at_mean_arrival {} mean_arrival
interp alias constraints source {} source_file
evaluate_file $source_sdc

# Comments whose commands left nothing behind are dropped with them.
set kept {}
set pending {}
foreach line $output {
    if {[string match "#*" $line]} {
        lappend pending $line
    } elseif {$line eq ""} {
        set pending {}
        if {[llength $kept] && [lindex $kept end] ne ""} { lappend kept "" }
    } else {
        lappend kept {*}$pending $line
        set pending {}
    }
}
while {[lindex $kept end] eq ""} { set kept [lrange $kept 0 end-1] }

set mode [file rootname [file tail $source_sdc]]
set header [list \
    "# sulafat_comp constraints of the $mode mode at $corner for chip integration" \
    "# written by views/handoff_sdc.tcl (make views, copied to handoff/ by make release_views)" \
    "# from constraints/$mode.sdc and the clock arrivals of the layout database [file tail $database] at $corner" \
    "# The port delays count from the clock edge at the clock port and assume propagated clocks, and" \
    "# they serve timing at $corner only. Each -max delay holds the late arrival, and each -min delay" \
    "# the early arrival, at $corner of the register nearest the clock's mean arrival:"]
dict for {clock entry} $arrivals {
    lassign $entry pin late early
    lappend header "#   $clock late $late ps, early $early ps ($pin)"
}
set file [open $target.new w]
puts $file [join [concat $header [list ""] $kept] "\n"]
close $file
file rename -force $target.new $target
puts "hand-off sdc: $target, [llength [lsearch -all -regexp $kept {^set_(input|output)_delay}]] port delays"
