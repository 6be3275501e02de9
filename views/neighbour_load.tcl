# Each abutted output's load in the constraints against the largest capacitance of the pin it drives
# in the neighbour, read from the models at every corner given.
source views/netlists.tcl
lassign $argv sdc netlist
set libraries [lrange $argv 2 end]

# set_load by port pattern
set input [open $sdc]
set loads {}
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*set_load\s+([\d.]+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value patterns]} {
        foreach pattern $patterns { lappend loads $pattern $value }
    }
}
close $input

proc port_load {port loads} {
    set found ""
    foreach {pattern value} $loads {
        if {[string match $pattern $port]} { set found $value }
    }
    return $found
}

# largest pin capacitance of each input pin of a model
proc pin_capacitances {library} {
    set input [open $library]
    set text [read $input]
    close $input
    set found {}
    foreach {-> name body} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : input;([^\}]*?)max_transition} $text] {
        set largest 0.0
        foreach value [regexp -all -inline {[\d.]+} [join [regexp -all -inline -line {^\s*(?:rise_|fall_)?capacitance[^\n]*} $body]]] {
            if {$value > $largest} { set largest $value }
        }
        dict set found $name $largest
    }
    return $found
}

set failed 0
set compared 0
set worst {0.0 - -}
set links [write_link_list [block_ports $netlist] [file dirname $netlist]/neighbour_links.txt]
foreach library $libraries {
    set capacitances [pin_capacitances $library]
    set input [open $links]
    foreach line [split [read $input] "\n"] {
        if {$line eq ""} continue
        lassign $line net driver_instance driver_port receiver_instance receiver_port
        set load [port_load $driver_port $loads]
        if {$load eq "" || ![dict exists $capacitances $receiver_port]} {
            puts "FAIL neighbour load: $driver_port has load '$load', $receiver_port in [file tail $library] has [expr {[dict exists $capacitances $receiver_port] ? [dict get $capacitances $receiver_port] : "none"}]"
            incr failed
            continue
        }
        set pin [dict get $capacitances $receiver_port]
        incr compared
        if {$pin > [lindex $worst 0]} { set worst [list $pin $receiver_port [file tail $library]] }
        if {$pin > $load} {
            puts [format "FAIL neighbour load: %s drives %s of %.3f fF in %s, load %s fF" $driver_port $receiver_port $pin [file tail $library] $load]
            incr failed
        }
    }
    close $input
}
if {!$compared} {
    puts "FAIL neighbour load: nothing compared"
    incr failed
}
puts [format "%s neighbour load: %d links compared, largest neighbour pin %.3f fF (%s in %s)" \
    [expr {$failed ? "FAIL" : "PASS"}] $compared {*}$worst]
exit [expr {$failed > 0}]
