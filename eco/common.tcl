set base_dir [expr {[info exists ::env(BASE_BUILD)] ? $::env(BASE_BUILD) : "build/flow"}]
set eco_synth_dir [expr {[info exists ::env(ECO_SYNTH)] ? $::env(ECO_SYNTH) : "build/eco/synth"}]
source flow/libraries.tcl
file mkdir $build_dir/reports $build_dir/logs

# Names in the database escape the brackets of bus bits, as the routed netlist of release 1.1 does.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    return $iterm
}

# lists that one stage hands on to the next, one item a line
proc read_list {path} {
    if {![file exists $path]} { error "eco: $path is missing" }
    set file [open $path]
    set lines [lsearch -all -inline -not [split [read $file] "\n"] ""]
    close $file
    return $lines
}

proc write_list {path lines} {
    set file [open $path w]
    foreach line $lines { puts $file $line }
    close $file
}

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc save_eco_stage {name} {
    save_stage $name
    puts "eco: saved $name.odb and $name.def"
}

# slack of endpoints at one corner, from the end format of report_checks: of the named ones, or of
# all those under a bound
proc endpoint_slacks {names delay corner {below ""}} {
    set scope [lmap name $names { expr {[llength [get_pins -quiet $name]] ? [get_pins $name] : [get_ports $name]} }]
    set options [expr {[llength $names] ? [list -to $scope] : [list -slack_max $below]}]
    with_output_to_variable text {
        report_checks {*}$options -path_delay $delay -corner $corner -format end -group_path_count 1000000 \
            -endpoint_path_count 1 -digits 2 -no_line_splits
    }
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> name slack]} {
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
        }
    }
    if {[dict size $slacks] == 0} { error "eco: no $delay slack read at $corner" }
    return $slacks
}

proc write_slacks {path slacks} {
    set file [open $path w]
    dict for {name slack} $slacks { puts $file "$name $slack" }
    close $file
}

proc read_slacks {path} {
    set slacks {}
    foreach line [read_list $path] { dict set slacks [lindex $line 0] [lindex $line 1] }
    return $slacks
}
