set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x256.lef fakeram_256x128.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# the ECO's cells, one name a line, and the box around them
# The DEF keeps the escapes of bus brackets in instance names.
set input [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $input]] "\n"]
close $input
set box {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "picture: no instance $name" }
    gui::highlight_inst [$inst getName] 3
    set cell [$inst getBBox]
    if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
        set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
                      [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
    }
}
puts "picture: [llength $names] cells marked"

# cells and macros without wires, so that the marked cells show
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false}]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { lappend options -display_option [list Layers/[$layer getName] false] }
}

set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($microns)}] [expr {[$die yMax] / double($microns)}]] \
    -resolution 0.25 {*}$options $::env(PICTURE_PNG)

set margin 10.0
lassign [lmap value $box { expr {$value / double($microns)} }] x0 y0 x1 y1
puts [format "picture: window from (%.1f, %.1f) to (%.1f, %.1f) um" [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
save_image -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -resolution 0.07 {*}$options $::env(PICTURE_ZOOM_PNG)
exit
