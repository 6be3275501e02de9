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

# The reset pins' bound ignores clock latency in the block, but a model's clock pin carries the
# tree's delay, so the same bound reads one insertion delay apart in the two. The views and their
# check therefore bound the reset pins from the clock edge at the pin.
proc bound_resets_from_pin {sdc_file} {
    set file [open $sdc_file]
    set text [read $file]
    close $file
    set file [open $sdc_file w]
    puts -nonewline $file [string map {"-ignore_clock_latency -from \[get_ports rst_n\]" "-from \[get_ports rst_n\]" "-ignore_clock_latency -from \[get_ports ring_rst_n\]" "-from \[get_ports ring_rst_n\]"} $text]
    close $file
}
