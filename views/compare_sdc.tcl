# Worst slacks of the routed block at one corner under the project's constraints and under the
# hand-off's, setup and hold, per path group and per port, within the limit in ps.
lassign $argv label limit project_file handoff_file
if {$handoff_file eq ""} {
    puts stderr "usage: tclsh views/compare_sdc.tcl LABEL LIMIT PROJECT_TABLE HANDOFF_TABLE"
    exit 2
}

proc read_table {file check} {
    if {![file exists $file]} { error "missing $file" }
    set table {}
    set input [open $file]
    while {[gets $input line] >= 0} {
        if {[llength $line] != 4} { error "unreadable line in $file: $line" }
        lassign $line kind name side slack
        if {$side eq $check} { dict set table [list $kind $name] $slack }
    }
    close $input
    if {![dict size $table]} { error "no $check slacks in $file" }
    return $table
}

set faults {}
set compared 0
set worst {0.0 - -}
set groups {}
foreach check {setup hold} side {max min} {
    if {[catch {lmap file [list $project_file $handoff_file] {read_table $file $side}} tables]} {
        puts "FAIL hand-off sdc $label: $tables"
        exit 1
    }
    lassign $tables project handoff
    foreach key [lsort -unique [concat [dict keys $project] [dict keys $handoff]]] {
        set values [lmap table [list $project $handoff] {expr {[dict exists $table $key] ? [dict get $table $key] : "missing"}}]
        lassign $values before after
        if {[lindex $key 0] eq "group"} { lappend groups [list [lindex $key 1] $check $before $after] }
        if {$before eq "-" && $after eq "-"} continue
        if {![string is double -strict $before] || ![string is double -strict $after]} {
            lappend faults "$key $check: project $before, hand-off $after"
            continue
        }
        incr compared
        set difference [expr {$after - $before}]
        if {abs($difference) > abs([lindex $worst 0])} { set worst [list $difference $key $check] }
        if {abs($difference) > $limit} { lappend faults [format "%s %s: project %.3f, hand-off %.3f ps" $key $check $before $after] }
    }
}

set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "%s hand-off sdc %s: %d slacks compared, largest difference %+.3f ps (%s %s), limit %s ps" \
    $verdict $label $compared {*}$worst $limit]
foreach group $groups {
    lassign $group name check before after
    puts [format "  %-14s %-5s project %10s  hand-off %10s" $name $check $before $after]
}
foreach fault [lrange $faults 0 19] { puts "  $fault" }
if {[llength $faults] > 20} { puts "  and [expr {[llength $faults] - 20}] more" }
exit [expr {[llength $faults] > 0}]
