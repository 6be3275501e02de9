# The port slacks and the clock insertion of each model against the block's, at every corner given,
# within the limit in ps. Insertion is compared for every clock at every clock pin slew given.
lassign $argv check_dir limit clocks slews
set corners [lrange $argv 4 end]
if {![llength $clocks] || ![llength $slews] || ![llength $corners]} {
    puts stderr "usage: tclsh views/compare_ports.tcl CHECK_DIR LIMIT CLOCKS SLEWS CORNER..."
    exit 2
}

# {port {direction setup hold}} and {clock:slew {least greatest}}
proc read_table {file} {
    set ports {}
    set insertion {}
    set input [open $file]
    while {[gets $input line] >= 0} {
        lassign $line port direction setup hold
        if {$direction eq "insertion"} {
            dict set insertion $port [list $setup $hold]
        } else {
            dict set ports $port [list $direction $setup $hold]
        }
    }
    close $input
    return [list $ports $insertion]
}

proc report {verdict_line faults} {
    puts $verdict_line
    foreach fault [lrange $faults 0 19] { puts "  $fault" }
    if {[llength $faults] > 20} { puts "  and [expr {[llength $faults] - 20}] more" }
}

set failed 0
foreach corner $corners {
    set files [list $check_dir/ports_${corner}_block.txt $check_dir/ports_${corner}_model.txt]
    set missing {}
    foreach file $files {
        if {![file exists $file]} { lappend missing $file }
    }
    if {[llength $missing]} {
        puts "FAIL model ports $corner: missing [join $missing {, }]"
        puts "FAIL model insertion $corner: missing [join $missing {, }]"
        incr failed
        continue
    }
    lassign [lmap file $files {read_table $file}] block_tables model_tables
    lassign $block_tables block block_insertion
    lassign $model_tables model model_insertion
    set worst {0.0 - -}
    set faults {}
    set compared 0
    dict for {port entry} $block {
        lassign $entry direction block_setup block_hold
        if {![dict exists $model $port]} {
            lappend faults "$port missing from the model"
            continue
        }
        lassign [dict get $model $port] -> model_setup model_hold
        foreach check {setup hold} block_value [list $block_setup $block_hold] model_value [list $model_setup $model_hold] {
            if {$block_value eq "-" && $model_value eq "-"} continue
            if {$block_value eq "-" || $model_value eq "-"} {
                lappend faults "$port $check: block $block_value, model $model_value"
                continue
            }
            incr compared
            set difference [expr {$model_value - $block_value}]
            if {abs($difference) > abs([lindex $worst 0])} { set worst [list $difference $port $check] }
            if {abs($difference) > $limit} {
                lappend faults [format "%s %s: block %.2f, model %.2f ps" $port $check $block_value $model_value]
            }
        }
    }
    foreach port [dict keys $model] {
        if {![dict exists $block $port]} { lappend faults "$port only in the model" }
    }
    set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
    report [format "%s model ports %s: %d slacks compared, largest difference %+.2f ps (%s %s), limit %s ps" \
        $verdict $corner $compared {*}$worst $limit] $faults
    if {[llength $faults]} { incr failed }

    set compared 0
    set worst {0.0 -}
    set faults {}
    set rows {}
    foreach clock $clocks {
        foreach slew $slews {
            set values {}
            foreach table [list $block_insertion $model_insertion] {
                lappend values {*}[expr {[dict exists $table $clock:$slew] ? [dict get $table $clock:$slew] : {- -}}]
            }
            lassign $values block_least block_greatest model_least model_greatest
            lappend rows [format "%-8s at %3s ps: model %s to %s, block %s to %s ps" $clock $slew \
                $model_least $model_greatest $block_least $block_greatest]
            foreach kind {min max} block_value [list $block_least $block_greatest] model_value [list $model_least $model_greatest] {
                if {![string is double -strict $block_value] || ![string is double -strict $model_value]} {
                    lappend faults "$clock $kind at $slew ps: block $block_value, model $model_value"
                    continue
                }
                incr compared
                set difference [expr {$model_value - $block_value}]
                if {abs($difference) > abs([lindex $worst 0])} { set worst [list $difference "$clock $kind at $slew ps"] }
                if {abs($difference) > $limit} {
                    lappend faults [format "%s %s at %s ps: block %.2f, model %.2f ps" $clock $kind $slew $block_value $model_value]
                }
            }
        }
    }
    set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
    report [format "%s model insertion %s: %d values compared, largest difference %+.2f ps (%s), limit %s ps" \
        $verdict $corner $compared {*}$worst $limit] $faults
    foreach row $rows { puts "  $row" }
    if {[llength $faults]} { incr failed }
}
exit [expr {$failed > 0}]
