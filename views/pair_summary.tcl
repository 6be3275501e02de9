# Slack through the models less flat slack, for each check and group of links, from the pair logs.
# A model more than 10 ps more optimistic than the flat pair fails, as does a figure that is missing.
set optimism_limit 10.0
set failed 0
set figures {}
foreach log $argv {
    set input [open $log]
    set text [read $input]
    close $input
    if {[regexp {(PASS|FAIL) pair (model|flat) (setup|hold) (\S+): worst slack ([^\n]*)} $text -> verdict source check corner groups]} {
        foreach {group slack} [regsub -all { ps,?} $groups ""] {
            dict set figures "$check $corner" $group $source $slack
        }
    }
    if {[regexp {(PASS|FAIL) pair (alone|flat) internal (\S+) (\S+): worst slack ([^\n]*)} $text -> verdict source check corner groups]} {
        foreach {instance slack} [regsub -all { ps,?} $groups ""] {
            dict set internal "$check $corner" $instance $slack
        }
    }
}

# the block's own paths, alone and inside the flat pair
if {[info exists internal]} {
    dict for {check slacks} $internal {
        if {![dict exists $slacks u_block]} continue
        set alone [dict get $slacks u_block]
        set differences {}
        foreach instance {u_west u_east} {
            if {[dict exists $slacks $instance] && [string is double -strict [dict get $slacks $instance]] &&
                [string is double -strict $alone]} {
                lappend differences [format "%s %.1f ps (%+.1f)" $instance [dict get $slacks $instance] \
                    [expr {[dict get $slacks $instance] - $alone}]]
            }
        }
        puts "pair $check, paths inside the block: alone $alone ps, in the flat pair [join $differences {, }]"
    }
}
dict for {check groups} $figures {
    set differences {}
    dict for {group sources} $groups {
        if {[dict exists $sources model] && [dict exists $sources flat] &&
            [string is double -strict [dict get $sources model]] && [string is double -strict [dict get $sources flat]]} {
            set difference [expr {[dict get $sources model] - [dict get $sources flat]}]
            lappend differences [format "%s %+.1f ps" $group $difference]
            if {$difference > $optimism_limit} { incr failed }
        } else {
            lappend differences "$group missing"
            incr failed
        }
    }
    puts "pair $check, models less flat: [join $differences {, }]"
}
if {![dict size $figures]} {
    puts "FAIL pair: no figures in the logs"
    incr failed
}
puts "[expr {$failed ? "FAIL" : "PASS"}] pair models at most $optimism_limit ps more optimistic than flat"
exit [expr {$failed > 0}]
