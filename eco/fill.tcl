# rows and what lies in them
proc read_rows {} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set ::row_height [[[lindex $rows 0] getSite] getHeight]
    set ::site_width [[[lindex $rows 0] getSite] getWidth]
    set ::row_bottom [lindex [[lindex $rows 0] getOrigin] 1]
    set ::row_orient {}
    foreach row $rows {
        dict set ::row_orient [expr {([lindex [$row getOrigin] 1] - $::row_bottom) / $::row_height}] [$row getOrient]
    }
    set ::row_cells {}
    set ::refill 0
    foreach inst [$block getInsts] {
        if {[string match eco_fill_* [$inst getName]]} {
            set ::refill [expr {max($::refill, [string range [$inst getName] 9 end] + 1)}]
        }
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        dict lappend ::row_cells [expr {($y - $::row_bottom) / $::row_height}] [list $x [[$inst getMaster] getWidth] $inst]
    }
    dict for {index cells} $::row_cells { dict set ::row_cells $index [lsort -integer -index 0 $cells] }
    set ::removed {}
}

# place by replacing fill
# A new cell takes the place of a run of abutting fill cells in one row, so no cell of release 1.1
# moves. A run of exactly its width is preferred: each fill cell that a wider run needs for what is
# left costs as much as 8 um of distance, since every one counts against the ECO's cell budget.
proc refill_cells {sites} {
    set cells {}
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        set master [$::db findMaster ${size}_ASAP7_75t_L]
        set width [expr {[$master getWidth] / $::site_width}]
        while {$sites >= $width} {
            lappend cells $master
            incr sites -$width
        }
    }
    return $cells
}

proc best_spot {width target_x target_y} {
    set target_row [expr {($target_y - $::row_bottom) / $::row_height}]
    set best ""
    set best_cost ""
    for {set reach 0} {$reach <= 200} {incr reach} {
        foreach index [lsort -unique [list [expr {$target_row - $reach}] [expr {$target_row + $reach}]]] {
            if {![dict exists $::row_cells $index]} continue
            set cells [dict get $::row_cells $index]
            set count [llength $cells]
            for {set first 0} {$first < $count} {incr first} {
                lassign [lindex $cells $first] x0 width0 inst0
                if {![is_fill $inst0]} continue
                set total $width0
                set last $first
                set end [expr {$x0 + $width0}]
                while {$total < $width && $last + 1 < $count} {
                    lassign [lindex $cells [expr {$last + 1}]] x1 width1 inst1
                    if {$x1 != $end || ![is_fill $inst1]} break
                    incr last
                    incr total $width1
                    set end [expr {$x1 + $width1}]
                }
                if {$total < $width} continue
                set y [expr {$::row_bottom + $index * $::row_height}]
                set cost [expr {abs($x0 + $width / 2 - $target_x) + abs($y - $target_y)}]
                set cost [expr {$cost + 8000 * [llength [refill_cells [expr {($total - $width) / $::site_width}]]]}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $index $first $last $x0 $total]
                    set best_cost $cost
                }
            }
        }
        # nothing nearer can be found once the rows alone are further than the best spot
        if {$best ne "" && $reach * $::row_height > $best_cost} break
    }
    if {$best eq ""} { error "eco: no fill run of [expr {$width / $::site_width}] sites near $target_x $target_y" }
    return $best
}

proc place_cell {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    lassign [best_spot $width $target_x $target_y] index first last x total
    set cells [dict get $::row_cells $index]
    foreach entry [lrange $cells $first $last] {
        set fill [lindex $entry 2]
        if {![string match eco_fill_* [$fill getName]]} {
            lappend ::removed [list [plain_name [$fill getName]] [[$fill getMaster] getName]]
        }
        odb::dbInst_destroy $fill
    }
    set y [expr {$::row_bottom + $index * $::row_height}]
    set orient [dict get $::row_orient $index]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set entries [list [list $x $width $inst]]
    set position [expr {$x + $width}]
    foreach master [refill_cells [expr {($total - $width) / $::site_width}]] {
        set fill [odb::dbInst_create $::block $master [format "eco_fill_%d" $::refill]]
        incr ::refill
        $fill setOrient $orient
        $fill setLocation $position $y
        $fill setPlacementStatus PLACED
        lappend entries [list $position [$master getWidth] $fill]
        incr position [$master getWidth]
    }
    dict set ::row_cells $index [lreplace $cells $first $last {*}$entries]
    puts [format "eco: %s at %.3f %.3f, %.1f um from its aim, on %d fill cells" [plain_name [$inst getName]] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {(abs($x + $width / 2 - $target_x) + abs($y - $target_y)) / 1000.0}] \
        [expr {$last - $first + 1}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc write_removed {path} {
    set file [open $path w]
    puts $file "instance\tmaster"
    foreach entry $::removed { puts $file [join $entry "\t"] }
    close $file
}
