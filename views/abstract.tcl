source views/libraries.tcl
read_layouts
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# chip track windows
# The chip owns the first 16 of every 48 M7 tracks from the west edge. The block keeps to the other
# 32, whose wires lie between 1.024 and 3.040 um of each 3.072 um group, 32 nm from the chip's.
set group 3.072
set free_width 1.024
set own_end 3.040
if {abs($die_width / $group - round($die_width / $group)) > 1e-6} {
    error "abstract: the die width $die_width um is no whole number of M7 groups"
}

# supply straps on M7
set straps {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M7"} continue
            lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
    }
}
if {![llength $straps]} { error "abstract: the block has no supply pins on M7" }

# M7 blockage
# Every group's own 32 tracks are blocked, less the supply straps, which stay open as pins so that
# the chip's vias from M8 land on them.
proc blockage_of_group {left right height straps} {
    set inside {}
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x1 > $left && $x0 < $right} { lappend inside [list [expr {max($x0, $left)}] $y0 [expr {min($x1, $right)}] $y1] }
    }
    set rects {}
    set x $left
    foreach strap [lsort -real -index 0 $inside] {
        lassign $strap x0 y0 x1 y1
        if {$x0 > $x} { lappend rects [list $x 0 $x0 $height] }
        if {$y0 > 0} { lappend rects [list $x0 0 $x1 $y0] }
        if {$y1 < $height} { lappend rects [list $x0 $y1 $x1 $height] }
        set x [expr {max($x, $x1)}]
    }
    if {$x < $right} { lappend rects [list $x 0 $right $height] }
    return $rects
}
set m7_blockage {}
for {set x 0.0} {$x < $die_width - 1e-6} {set x [expr {$x + $group}]} {
    lappend m7_blockage {*}[blockage_of_group [expr {$x + $free_width}] [expr {$x + $own_end}] $die_height $straps]
}

# abstract
# Below M7 every layer is blocked whole, pins included, as for any hardened block. The writer's M7
# blockage would close the chip's tracks, and its implant layers mean nothing to the chip, so both
# are replaced.
set raw_file $views_dir/sulafat_comp.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_file
set input [open $raw_file]
set lines [split [read $input] "\n"]
close $input
# The writer's own first line names the program and its build, so the release names its source instead.
while {[string match "#*" [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
set output [list "# sulafat_comp abstract" \
    "# written by views/abstract.tcl (make views, copied to handoff/ by make release_views)" \
    "# from the layout database [file tail $::env(VIEW_DB)]"]
set in_obstruction 0
set layer ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        lappend output "    LAYER M7 ;"
        foreach rect $m7_blockage {
            lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        if {$layer eq "M7" || [[ord::get_db_tech] findLayer $layer] eq "NULL" ||
            [[[ord::get_db_tech] findLayer $layer] getType] ni {ROUTING CUT}} continue
    }
    if {$in_obstruction && [regexp {^\s*RECT} $line]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$layer eq "M7" || $tech_layer eq "NULL" || [$tech_layer getType] ni {ROUTING CUT}} continue
    }
    lappend output $line
}
set lef_file $views_dir/sulafat_comp.lef
set file [open $lef_file w]
puts -nonewline $file [join $output "\n"]
close $file
file delete $raw_file

# The written abstract is read back: no M7 shape but the supply pins may reach into a chip window.
proc windows_hit {x0 x1} {
    set first [expr {int(floor($x0 / $::group))}]
    set last [expr {int(floor(($x1 + 0.032 - 1e-6) / $::group))}]
    for {set g $first} {$g <= $last} {incr g} {
        set left [expr {$g * $::group}]
        if {$x0 < $left + $::free_width - 1e-6 && $x1 > $left - 0.032 + 1e-6} { return 1 }
    }
    return 0
}
set input [open $lef_file]
set section ""
set layer ""
set faults 0
set counts {}
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set section $pin }
    if {[regexp {^\s*OBS\s*$} $line]} { set section OBS }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$layer ne "M7" || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} continue
    dict incr counts $section
    if {$section eq "OBS" && [windows_hit $x0 $x1]} {
        incr faults
        puts "abstract: M7 blockage $x0 $y0 $x1 $y1 reaches a chip track window"
    }
    if {$section ni {OBS VDD VSS}} {
        incr faults
        puts "abstract: signal pin $section on M7"
    }
}
close $input
foreach name {VDD VSS} {
    if {![dict exists $counts $name]} {
        incr faults
        puts "abstract: no M7 shape for the supply pin $name"
    }
}
set groups [expr {round($die_width / $group)}]
puts [format "abstract: %s, %d groups of M7 tracks open, M7 shapes %s" $lef_file $groups $counts]
if {$faults} { error "abstract: $faults faults in $lef_file" }
