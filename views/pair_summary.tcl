# Slack through the models less flat slack, for each check and group of links, from the pair logs.
set figures {}
foreach log $argv {
    set input [open $log]
    set text [read $input]
    close $input
    if {![regexp {(PASS|FAIL) pair (\S+) (\S+) (\S+): worst slack (.*)} $text -> verdict source check corner groups]} continue
    foreach {group slack} [regsub -all { ps,?} $groups ""] {
        dict set figures "$check $corner" $group $source $slack
    }
}
dict for {check groups} $figures {
    set differences {}
    dict for {group sources} $groups {
        if {[dict exists $sources model] && [dict exists $sources flat] &&
            [string is double -strict [dict get $sources model]] && [string is double -strict [dict get $sources flat]]} {
            lappend differences [format "%s %+.1f ps" $group [expr {[dict get $sources model] - [dict get $sources flat]}]]
        }
    }
    if {[llength $differences]} { puts "pair $check, models less flat: [join $differences {, }]" }
}
