set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# copies of wide clock gates
# The row refill's gates each feed 128 to 268 registers spread over some 120 x 140 um, between the
# line-buffer columns that they write. The tree below each such gate took four levels and made its
# registers the latest of the clock by 10 ps. A gate whose registers span more than 60 um is copied
# once for each part of a grid of at most 60 um that holds eight registers or more, and each copy
# stands among its own registers, so that the tree below it stays short. Every copy takes the same
# enable, test enable and clock as the gate.
set span_limit [expr {60 * $dbu}]
set smallest_group 8
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] < 2 * $smallest_group} continue

    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set left [tcl::mathfunc::min {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $left}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom}]
    if {$width <= $span_limit && $height <= $span_limit} continue

    # grid parts
    set columns [expr {max(1, int(ceil(double($width) / $span_limit)))}]
    set rows [expr {max(1, int(ceil(double($height) / $span_limit)))}]
    set groups {}
    foreach iterm $sinks x $xs y $ys {
        set column [expr {min($columns - 1, int(($x - $left) * $columns / max($width, 1)))}]
        set row [expr {min($rows - 1, int(($y - $bottom) * $rows / max($height, 1)))}]
        dict lappend groups "$column $row" [list $iterm $x $y]
    }

    # small parts join the nearest large one
    set large [dict filter $groups script {key members} { expr {[llength $members] >= $smallest_group} }]
    if {[dict size $large] < 2} continue
    set centres {}
    dict for {key members} $large {
        set x 0
        set y 0
        foreach member $members { incr x [lindex $member 1]; incr y [lindex $member 2] }
        dict set centres $key [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    dict for {key members} $groups {
        if {[dict exists $large $key]} continue
        foreach member $members {
            lassign $member iterm x y
            set nearest ""
            set best ""
            dict for {other centre} $centres {
                set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
                if {$best eq "" || $distance < $best} { set best $distance; set nearest $other }
            }
            dict lappend large $nearest $member
        }
    }

    # the gate keeps the part nearest to it, and each other part gets a copy
    lassign [$gate getLocation] gate_x gate_y
    set keep ""
    set best ""
    dict for {key centre} $centres {
        set distance [expr {abs([lindex $centre 0] - $gate_x) + abs([lindex $centre 1] - $gate_y)}]
        if {$best eq "" || $distance < $best} { set best $distance; set keep $key }
    }
    set number 0
    dict for {key members} $large {
        if {$key eq $keep} continue
        incr number
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$number"]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$gated getName]_copy$number"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [dict get $centres $key] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
    }
    puts [format "clock gates: %s, %d registers over %.0f x %.0f um, %d copies" [$gate getName] [llength $sinks] \
        [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $number]
}
puts "clock gates: $copies copies"
