proc matches_any {text patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $text]} { return 1 }
    }
    return 0
}

# A copy of a project SDC with the project files that it sources inlined, less every line that
# matches a pattern of drop, so that the views follow constraints/ without a hand-kept twin. With a
# list keep, only the lines that match one of its patterns stay.
proc derive_constraints {source target drop {keep {}}} {
    set lines {}
    set file [open $source]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            lappend lines [derive_constraints $inner "" $drop $keep]
            continue
        }
        set command [string trim $line]
        if {[matches_any $command $drop]} continue
        if {[llength $keep] && ![matches_any $command $keep]} continue
        lappend lines $line
    }
    close $file
    set text [join $lines "\n"]
    if {$target ne ""} {
        set file [open $target w]
        puts $file $text
        close $file
    }
    return $text
}
