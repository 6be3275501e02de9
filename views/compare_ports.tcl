# The port slacks of each model against the block's, at every corner given, within the limit in ps.
lassign $argv check_dir limit
set corners [lrange $argv 2 end]

proc read_table {file} {
    set table {}
    set input [open $file]
    while {[gets $input line] >= 0} {
        lassign $line port direction setup hold
        dict set table $port [list $direction $setup $hold]
    }
    close $input
    return $table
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
        incr failed
        continue
    }
    lassign [lmap file $files {read_table $file}] block model
    set worst {0.0 - -}
    set faults {}
    set compared 0
    set insertion {}
    dict for {port entry} $block {
        lassign $entry direction block_setup block_hold
        if {$direction eq "insertion"} {
            lassign [expr {[dict exists $model $port] ? [dict get $model $port] : {- - -}}] -> model_least model_greatest
            lappend insertion "$port $model_least to $model_greatest ps (registers $block_setup to $block_hold)"
            continue
        }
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
    puts [format "%s model ports %s: %d slacks compared, largest difference %+.2f ps (%s %s), limit %s ps" \
        $verdict $corner $compared {*}$worst $limit]
    puts "  model clock insertion: [join $insertion {, }]"
    foreach fault [lrange $faults 0 19] { puts "  $fault" }
    if {[llength $faults] > 20} { puts "  and [expr {[llength $faults] - 20}] more" }
    if {[llength $faults]} { incr failed }
}
exit [expr {$failed > 0}]
