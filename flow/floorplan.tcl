source flow/libraries.tcl
file mkdir $build_dir

read_verilog $synth_dir/sulafat_comp.v
link_design sulafat_comp
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized area
# Scan swaps every DFFHQN flop for its SDFH twin after the floorplan, so the growth is the area
# difference of each such pair, counted here from the netlist.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_L$} [$master getName] -> drive]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
        set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    }
}
# The outline was sized for 52% utilization of cells, scan growth and macros, and fixed at RTL
# freeze from the synthesis of run 04: 70 groups of 48 M7 tracks (3.072 um) wide, and 1.4 times
# that high. The core keeps a margin for the pins.
set group 3.072
set die_groups 70
set margin_x 1.944
set margin_y 2.16
set die_width [expr {$die_groups * $group}]
set die_height [expr {1.4 * $die_width}]
set utilization [expr {($cell_area + $scan_growth + $macro_area) / (($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y))}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.1f um2, utilization %.1f%%" \
    $cell_area $scan_growth $macro_area $die_width $die_height [expr {($core_right - $core_left) * ($core_top - $core_bottom)}] [expr {100 * $utilization}]]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# The macro pins are M4 stubs at the M4 track pitch. The router reaches them only on a track, so
# each macro is moved down until its clock pin is centred on one.
proc put_macro {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set pin [[$inst findITerm clk] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set track_offset [expr {round(0.012 * $dbu)}]
    set track_pitch [expr {round(0.048 * $dbu)}]
    set off_track [expr {($pin_y - $track_offset) % $track_pitch}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) - $off_track}]
    $inst setPlacementStatus FIRM
}

# line-buffer band
# Bank b holds row class b/2 and word parity b%2. The left channel serves classes 0 and 1, the right
# channel classes 2 and 3, with even words west of a channel and odd words east of it. Each row of
# four is two mirrored pairs: MY faces its pins east into a channel, R0 faces them west.
set banks [macros_of fakeram7_256x256]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set channel [expr {($core_right - $core_left - 4 * $bank_width) / 2}]
set band_bottom [expr {$core_bottom + round((20.0 - $core_bottom) / 0.27) * 0.27}]
set row_gap 2.16
set columns [list $core_left [expr {$core_left + $bank_width + $channel}] \
    [expr {$core_right - 2 * $bank_width - $channel}] [expr {$core_right - $bank_width}]]
set orients {MY R0 MY R0}
set bank_places {
    0 {0 0} 1 {1 0} 2 {0 1} 3 {1 1}
    4 {2 0} 5 {3 0} 6 {2 1} 7 {3 1}
}
foreach inst $banks {
    regexp {bank\D{0,3}(\d+)} [$inst getName] -> number
    lassign [dict get $bank_places $number] column row
    set y [expr {$band_bottom + $row * ($bank_height + $row_gap)}]
    put_macro $inst [lindex $columns $column] $y [lindex $orients $column]
}
set band_top [expr {$band_bottom + 2 * $bank_height + $row_gap}]
puts [format "line-buffer band %.2f to %.2f um, channels %.2f um" $band_bottom $band_top $channel]

# mesh store in the north-west, pins east and clock pins south
set mesh [macros_of fakeram_256x128]
set mesh_master [[lindex $mesh 0] getMaster]
set mesh_width [expr {[$mesh_master getWidth] / double($dbu)}]
set mesh_height [expr {[$mesh_master getHeight] / double($dbu)}]
set mesh_channel 12.0
set mesh_bottom [expr {$core_bottom + floor(($core_top - $mesh_height - $core_bottom) / 0.27) * 0.27}]
if {$mesh_bottom < $band_top + 10.0} {
    error "floorplan: the mesh store would reach into the line-buffer band (bottom $mesh_bottom um)"
}
set x $core_left
foreach inst $mesh {
    put_macro $inst $x $mesh_bottom R180
    set x [expr {$x + $mesh_width + $mesh_channel}]
}

# Every macro lies inside the core and clear of the others.
set macros [concat $banks $mesh]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

# rows, keep-outs and taps
# Rows within 2 um of a macro are cut, and what remains of a row beside a macro under 14 um long gets
# no tap, so such pieces are cut as well.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < 14.0 * $dbu} { odb::dbRow_destroy $row }
}
foreach inst $macros {
    set box [$inst getBBox]
    set h [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
        [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# chip tracks on M7
# The first 16 of every 48 M7 tracks, counted from the die's west edge, belong to the chip, so the
# block puts no wire there.
set m7 [[ord::get_db_tech] findLayer M7]
set free_width [expr {16 * 0.064}]
for {set x 0.0} {$x < $die_width - 0.001} {set x [expr {$x + $group}]} {
    odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 \
        [expr {round(($x + $free_width) * $dbu)}] [expr {round($die_height * $dbu)}]
}

# pins
# West and east partners sit at the same height on M4, in the north band's south part, so that two
# instances join by abutment.
set partners {}
foreach bit [lsort -integer [lmap port [get_ports chain_in_data*] {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]] {
    lappend partners "chain_in_data\[$bit\]" "chain_out_data\[$bit\]"
}
foreach name {valid ready sof eol} { lappend partners chain_in_$name chain_out_$name }
for {set bit 0} {$bit < 8} {incr bit} { lappend partners "ring_in_data\[$bit\]" "ring_out_data\[$bit\]" }
lappend partners ring_in_valid ring_out_valid
set pin_pitch [expr {8 * 0.048}]
set y [expr {0.012 + 0.048 * ceil(($band_top + 4.0 - 0.012) / 0.048)}]
foreach {west east} $partners {
    place_pin -pin_name $west -layer M4 -location [list 0.096 $y] -pin_size {0.192 0.024}
    place_pin -pin_name $east -layer M4 -location [list [expr {$die_width - 0.096}] $y] -pin_size {0.192 0.024}
    set y [expr {$y + $pin_pitch}]
}

# The south edge holds the stream, credit, strobe, clocks, resets and test ports on M5; clk stands
# at the centre, where its tree enters.
set south {}
foreach port [get_ports {scan_in* scan_en test_mode ring_clk ring_rst_n row_tdata* frame_start rst_n row_tvalid row_tlast row_tuser row_tready row_credit row_restart scan_out*}] {
    lappend south [get_name $port]
}
set half [expr {[llength $south] / 2}]
set south [concat [lrange $south 0 [expr {$half - 1}]] clk [lrange $south $half end]]
set south_pitch [expr {floor(($die_width - 20.0) / [llength $south] / 0.048) * 0.048}]
set x [expr {0.012 + 0.048 * round(($die_width / 2 - $half * $south_pitch - 0.012) / 0.048)}]
foreach name $south {
    place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
    set x [expr {$x + $south_pitch}]
}

save_stage floorplan
