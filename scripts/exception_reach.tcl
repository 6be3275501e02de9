# Endpoints that each timing exception of one mode reaches, on a netlist of the block.
# env: REACH_NETLIST (flat netlist), REACH_MODE (func or shift)
source views/libraries.tcl
read_corner_libraries SS
read_verilog $::env(REACH_NETLIST)
link_design sulafat_comp
set mode $::env(REACH_MODE)

# Each exception command is recorded with its evaluated arguments as the constraints are read.
set exceptions {}
proc record_exception {command operation} {
    if {$::recording} {
        lappend ::exceptions [list [lindex $command 0] [uplevel 1 [list subst [lrange $command 1 end]]]]
    }
}
set recording 1
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing} {
    trace add execution $command enter record_exception
}
read_sdc constraints/$mode.sdc
set recording 0
set exceptions [lsort -unique $exceptions]

proc object_names {objects} {
    set names [lmap object $objects {get_full_name $object}]
    if {[llength $names] > 3} { return "[lrange $names 0 2] and [expr {[llength $names] - 3}] more" }
    return $names
}

# path exceptions by the endpoints of the paths that they match, case analysis by the endpoints
# behind the pin
# A hold-only exception matches the same paths as a setup one, so both are counted on the late
# paths, which false hold paths do not hide.
set failed 0
foreach exception $exceptions {
    lassign $exception kind words
    if {$kind eq "set_case_analysis"} {
        lassign $words value pins
        unset_case_analysis $pins
        set count [llength [get_fanout -from $pins -endpoints_only]]
        set_case_analysis $value $pins
        puts [format "REACH %s | %s %s %s | %d endpoints" $mode $kind $value [object_names $pins] $count]
        continue
    }
    set args {}
    set label {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -from - -to - -through {
                incr index
                lappend args $word [lindex $words $index]
                lappend label $word [object_names [lindex $words $index]]
            }
            -hold {
                lappend label -hold
            }
            -setup - -ignore_clock_latency {}
            default {
                if {![string is double -strict $word]} {
                    puts "FAIL $mode: cannot read '$word' in $kind"
                    incr failed
                }
                lappend label $word
            }
        }
    }
    set ends [find_timing_paths {*}$args -path_delay max -unconstrained -group_path_count 100000 \
        -endpoint_path_count 1]
    set names [lsort -unique [lmap end $ends {get_full_name [[$end vertex] pin]}]]
    puts [format "REACH %s | %s %s | %d endpoints" $mode $kind [join $label] [llength $names]]
    set groups {}
    foreach name $names {
        regexp {^([^.$/\[]+(\.[a-z_]+)?)} $name -> group
        dict incr groups $group
    }
    puts "  by register group: [join [lmap {group count} $groups {format "%s %d" $group $count}] {, }]"
}
if {![llength $exceptions]} {
    puts "FAIL $mode: no exception read"
    incr failed
}
exit [expr {$failed > 0}]
