set corners {SS FF}
source eco/common.tcl
read_db $base_dir/finish.odb
set ::clock_tree_built 1
read_constraints 0

# release 1.1's endpoints near the targets, on its own extraction, for the repair stage to compare
read_spef $base_dir/finish.spef
write_slacks $build_dir/base_setup.txt [endpoint_slacks {} max SS 60.0]
write_slacks $build_dir/base_hold.txt [endpoint_slacks {} min FF 20.0]

set block [ord::get_db_block]
set db [ord::get_db]
set touched {}
set added {}

# A connection names a net, or INST/PIN for the net that is on that pin before the edit.
proc resolve_net {spec} {
    if {[regexp {^(.*)/([A-Z0-9]+)$} $spec -> inst_name pin]} {
        set net [[find_iterm $inst_name $pin] getNet]
        if {$net eq "NULL"} { error "eco: $spec is not connected" }
        return $net
    }
    set net [[ord::get_db_block] findNet [db_name $spec]]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] [db_name $spec]] }
    return $net
}

proc note_net {net} {
    set name [$net getName]
    if {[lsearch -exact $::touched $name] < 0} { lappend ::touched $name }
}

proc add_cell {name master connections} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} { error "eco: no master $master" }
    if {[$::block findInst [db_name $name]] ne "NULL"} { error "eco: $name exists already" }
    set inst [odb::dbInst_create $::block $cell_master [db_name $name]]
    foreach {pin spec} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        set net [resolve_net $spec]
        $iterm connect $net
        note_net $net
    }
    lappend ::added $name
    return $inst
}

# A port buffer is dont_touch, which is lifted for the one reconnection and set again.
proc move_pin {inst_name pin spec} {
    set iterm [find_iterm $inst_name $pin]
    set inst [find_inst $inst_name]
    set held [$inst isDoNotTouch]
    if {$held} { $inst setDoNotTouch 0 }
    set old [$iterm getNet]
    set net [resolve_net $spec]
    if {$old ne "NULL"} {
        note_net $old
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
    if {$held} { $inst setDoNotTouch 1 }
}

# new registers
# Each takes the clock leaf and scan enable net of the register beside it in the same clock domain.
# Their names are those of the synthesis of the changed RTL, which the equivalence check pairs by name.
set registers {
    u_blend.own_started$_DFFE_PP_                                    u_blend.event_marker_slip$_DFF_P_
    u_blend.event_chain_stall$_DFF_P_                                u_blend.event_marker_slip$_DFF_P_
    u_register_crossing.core_status[4]$_DFF_P_                       u_register_crossing.core_status[3]$_DFF_P_
    u_register_crossing.g_status_sync[4].u_status_sync.stage[0]$_DFF_P_ u_register_crossing.g_status_sync[3].u_status_sync.stage[0]$_DFF_P_
    u_register_crossing.g_status_sync[4].u_status_sync.stage[1]$_DFF_P_ u_register_crossing.g_status_sync[3].u_status_sync.stage[1]$_DFF_P_
    u_register_crossing.ring_clear_mask[4]$_DFFE_PP_                 u_register_crossing.ring_clear_mask[3]$_DFFE_PP_
}
set synthesized {}
foreach line [read_list $eco_synth_dir/registers.tsv] {
    set fields [split $line "\t"]
    if {[lindex $fields 1] eq "kept"} { lappend synthesized [string map {/ .} [lindex $fields 2]] }
}
foreach {name neighbour} $registers {
    if {[lsearch -exact $synthesized $name] < 0} { error "eco: $name is not a register of the changed synthesis" }
}

# blend: own layer started, chain stall event
# own_started <= !sof_clear & (own_started | own_valid & own_sof), from the inverted outputs:
# net _4068_ is sof_clear (reset or frame_begin) and _4691_ its driver.
add_cell {u_blend.own_started$_DFFE_PP_} SDFHx1_ASAP7_75t_L {
    CLK {u_blend.event_marker_slip$_DFF_P_/CLK} SE {u_blend.event_marker_slip$_DFF_P_/SE}
    D u_blend.own_started_next QN u_blend.own_started_n}
add_cell u_blend.eco_own_started AOI221x1_ASAP7_75t_L {
    A1 u_blend.own_started_n A2 {u_pixel_fifo.out_valid$_DFFE_PP_/QN}
    B1 u_blend.own_started_n B2 {u_pixel_fifo.head[32]$_DFF_P_/QN}
    C _4068_ Y u_blend.own_started_next}

# stall <= !reset & config_enable & own_started & candidate_valid & !spare_valid & !own_valid, where
# net4278 is the buffered !reset that event_marker_slip uses, and candidate_valid is
# skid_count != 0 | input_valid.
add_cell {u_blend.event_chain_stall$_DFF_P_} SDFHx1_ASAP7_75t_L {
    CLK {u_blend.event_marker_slip$_DFF_P_/CLK} SE {u_blend.event_marker_slip$_DFF_P_/SE}
    D u_blend.event_chain_stall_next QN u_blend.event_chain_stall_n}
add_cell u_blend.eco_candidate_valid NAND3x1_ASAP7_75t_L {
    A {u_blend.skid_count[0]$_DFF_P_/QN} B {u_blend.skid_count[1]$_DFF_P_/QN} C {u_blend.input_valid$_DFF_P_/QN}
    Y u_blend.candidate_valid}
add_cell u_blend.eco_enabled_started NOR2x1_ASAP7_75t_L {
    A {u_context.config_enable$_DFF_P_/QN} B u_blend.own_started_n Y u_blend.enabled_started}
add_cell u_blend.eco_chain_stall AND5x1_ASAP7_75t_L {
    A net4278 B {u_pixel_fifo.out_valid$_DFFE_PP_/QN} C {u_blend.spare_valid$_SDFF_PP0_/QN}
    D u_blend.candidate_valid E u_blend.enabled_started Y u_blend.event_chain_stall_next}

# register crossing: status bit 4
# Bit 4 repeats the gates of bit 3: _021_ and _024_ hold the clear apply term, net4276 is !reset,
# _036_ and _037_ the ring side load of the clear mask.
add_cell {u_register_crossing.core_status[4]$_DFF_P_} SDFHx1_ASAP7_75t_L {
    CLK {u_register_crossing.core_status[3]$_DFF_P_/CLK} SE {u_register_crossing.core_status[3]$_DFF_P_/SE}
    D {u_register_crossing.core_status_next[4]} QN {u_register_crossing.core_status_n[4]}}
add_cell u_register_crossing.eco_chain_stall_event INVx1_ASAP7_75t_L {
    A u_blend.event_chain_stall_n Y u_register_crossing.event_chain_stall}
add_cell u_register_crossing.eco_core_status_4 INVx1_ASAP7_75t_L {
    A {u_register_crossing.core_status_n[4]} Y {u_register_crossing.core_status[4]}}
add_cell u_register_crossing.eco_status_kept_4 AND2x2_ASAP7_75t_L {
    A {u_register_crossing.ring_clear_mask_n[4]} B {u_register_crossing.core_status[4]}
    Y {u_register_crossing.status_kept[4]}}
add_cell u_register_crossing.eco_status_next_4 OA331x1_ASAP7_75t_L {
    A1 u_register_crossing.event_chain_stall A2 {u_register_crossing.core_status[4]} A3 u_register_crossing._021_
    B1 u_register_crossing.event_chain_stall B2 {u_register_crossing.status_kept[4]} B3 u_register_crossing._024_
    C1 net4276 Y {u_register_crossing.core_status_next[4]}}

add_cell {u_register_crossing.g_status_sync[4].u_status_sync.stage[0]$_DFF_P_} SDFHx1_ASAP7_75t_L {
    CLK {u_register_crossing.g_status_sync[3].u_status_sync.stage[0]$_DFF_P_/CLK}
    SE {u_register_crossing.g_status_sync[3].u_status_sync.stage[0]$_DFF_P_/SE}
    D {u_register_crossing.core_status[4]} QN {u_register_crossing.g_status_sync[4].u_status_sync.stage_n[0]}}
add_cell {u_register_crossing.g_status_sync[4].u_status_sync.eco_stage} INVx1_ASAP7_75t_L {
    A {u_register_crossing.g_status_sync[4].u_status_sync.stage_n[0]}
    Y {u_register_crossing.g_status_sync[4].u_status_sync.stage[0]}}
add_cell {u_register_crossing.g_status_sync[4].u_status_sync.stage[1]$_DFF_P_} SDFHx1_ASAP7_75t_L {
    CLK {u_register_crossing.g_status_sync[3].u_status_sync.stage[1]$_DFF_P_/CLK}
    SE {u_register_crossing.g_status_sync[3].u_status_sync.stage[1]$_DFF_P_/SE}
    D {u_register_crossing.g_status_sync[4].u_status_sync.stage[0]}
    QN {u_register_crossing.g_status_sync[4].u_status_sync.stage_n[1]}}

add_cell {u_register_crossing.ring_clear_mask[4]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {
    CLK {u_register_crossing.ring_clear_mask[3]$_DFFE_PP_/CLK} SE {u_register_crossing.ring_clear_mask[3]$_DFFE_PP_/SE}
    D {u_register_crossing.ring_clear_mask_next[4]} QN {u_register_crossing.ring_clear_mask_n[4]}}
add_cell u_register_crossing.eco_clear_mask_4 OAI22x1_ASAP7_75t_L {
    A1 u_register_crossing._037_ A2 {u_ring_interface.write_data[7]$_DFFE_PP_/QN}
    B1 {u_register_crossing.ring_clear_mask_n[4]} B2 u_register_crossing._036_
    Y {u_register_crossing.ring_clear_mask_next[4]}}

# ring interface: clear request on bit 7
# _1265_ is the AND of the inverted write data bits that the request already clears on.
add_cell u_ring_interface.eco_clear_none AND2x2_ASAP7_75t_L {
    A u_ring_interface._1265_ B {u_ring_interface.write_data[7]$_DFFE_PP_/QN} Y u_ring_interface.status_clear_none}
move_pin u_ring_interface._2380_ B u_ring_interface.status_clear_none

# ring interface: revision and status bit 7 on the read data
# The new terms are ORed into the D input of each ring_out_data register. _0183_ is a read of lanes
# 0 to 3 out of reset and _0248_ a valid byte or reset, so both together load the read word. Within
# those lanes, _0172_ picks lane 0 (bits 7:0) and _0166_ lane 1 (bits 15:8). _0226_ decodes the
# STATUS address and _0184_ is register_address[0].
add_cell u_ring_interface.eco_revision_address_low AND4x1_ASAP7_75t_L {
    A u_ring_interface._0184_ B {u_ring_interface.register_address[1]$_DFFE_PP_/QN}
    C {u_ring_interface.register_address[2]$_DFFE_PP_/QN} D {u_ring_interface.register_address[3]$_DFFE_PP_/QN}
    Y u_ring_interface.revision_address_low}
add_cell u_ring_interface.eco_revision_address AND5x1_ASAP7_75t_L {
    A u_ring_interface.revision_address_low B u_ring_interface._0225_
    C {u_ring_interface.register_address[4]$_DFFE_PP_/QN} D {u_ring_interface.register_address[6]$_DFFE_PP_/QN}
    E {u_ring_interface.register_address[7]$_DFFE_PP_/QN} Y u_ring_interface.revision_address}
add_cell {u_ring_interface.eco_revision_lane[0]} AND4x1_ASAP7_75t_L {
    A u_ring_interface._0183_ B u_ring_interface._0248_ C u_ring_interface._0172_ D u_ring_interface.revision_address
    Y {u_ring_interface.revision_lane[0]}}
add_cell {u_ring_interface.eco_revision_lane[1]} AND4x1_ASAP7_75t_L {
    A u_ring_interface._0183_ B u_ring_interface._0248_ C u_ring_interface._0166_ D u_ring_interface.revision_address
    Y {u_ring_interface.revision_lane[1]}}
add_cell u_ring_interface.eco_status_lane AND4x1_ASAP7_75t_L {
    A u_ring_interface._0183_ B u_ring_interface._0248_ C u_ring_interface._0172_ D u_ring_interface._0226_
    Y u_ring_interface.status_lane}
add_cell u_ring_interface.eco_chain_stall_status INVx1_ASAP7_75t_L {
    A {u_register_crossing.g_status_sync[4].u_status_sync.stage_n[1]} Y {u_ring_interface.core_status[4]}}

# one tie cell for each revision bit, and the opposite one beside it as a spare for a metal change
set revision 0x0102
for {set bit 0} {$bit < 16} {incr bit} {
    if {($revision >> $bit) & 1} {
        set used {g_high TIEHIx1_ASAP7_75t_L H}
        set spare {g_low TIELOx1_ASAP7_75t_L}
    } else {
        set used {g_low TIELOx1_ASAP7_75t_L L}
        set spare {g_high TIEHIx1_ASAP7_75t_L}
    }
    lassign $used branch master pin
    add_cell "u_ring_interface.g_revision\[$bit\].u_tie.$branch.u_cell" $master [list $pin "u_ring_interface.revision_code\[$bit\]"]
    lassign $spare branch master
    add_cell "u_ring_interface.g_revision\[$bit\].u_spare.$branch.u_cell" $master {}
}

for {set bit 0} {$bit < 8} {incr bit} {
    set flop "u_ring_interface.ring_out_data\[$bit\]\$_DFFE_PP_"
    set high [expr {$bit + 8}]
    set held "$flop/D"
    if {$bit == 7} {
        add_cell u_ring_interface.eco_status_read_7 AO21x1_ASAP7_75t_L [list \
            A1 u_ring_interface.status_lane A2 "u_ring_interface.core_status\[4\]" B $held Y u_ring_interface.status_read_7]
        set held u_ring_interface.status_read_7
    }
    add_cell "u_ring_interface.eco_read_data\[$bit\]" AO221x1_ASAP7_75t_L [list \
        A1 "u_ring_interface.revision_lane\[0\]" A2 "u_ring_interface.revision_code\[$bit\]" \
        B1 "u_ring_interface.revision_lane\[1\]" B2 "u_ring_interface.revision_code\[$high\]" \
        C $held Y "u_ring_interface.read_data_next\[$bit\]"]
    move_pin $flop D "u_ring_interface.read_data_next\[$bit\]"
}

# port readies in reset
# Each ready pin is its register ANDed with the second flop of the core reset synchronizer, which is set
# one edge before the ready registers are cleared. _3803_ is that flop's inverted output, the
# synchronized reset itself, and _3884_ and _3886_ are the inverted ready registers. Each gate gets a
# buffer of its own beside the synchronizer, so that the long wire to the south gate stays off the
# chain port's path, which must stay within the plan's 250 ps. net5046 keeps feeding the blend, and
# rebuffer2302 keeps driving the long wire to the south pin, now from its gate.
add_cell u_core_reset_sync.eco_sync_reset_west BUFx4_ASAP7_75t_L {
    A _3803_ Y u_core_reset_sync.sync_reset_west}
add_cell u_core_reset_sync.eco_sync_reset_south BUFx4_ASAP7_75t_L {
    A _3803_ Y u_core_reset_sync.sync_reset_south}
add_cell eco_chain_in_ready_gate NOR2x2_ASAP7_75t_L {
    A _3884_ B u_core_reset_sync.sync_reset_west Y chain_in_ready_gated}
move_pin output5985 A chain_in_ready_gated
add_cell eco_row_tready_gate OR2x2_ASAP7_75t_L {
    A _3886_ B u_core_reset_sync.sync_reset_south Y row_tready_gated_n}
move_pin rebuffer2302 A row_tready_gated_n

# every changed net has one driver and a load
# A mistyped net name above makes a new net that nothing drives, so this is checked before anything
# is placed.
foreach name $touched {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers != 1 || $loads == 0} { error "eco: net [plain_name $name] has $drivers drivers and $loads loads" }
}

# supplies and the record for the later stages
check_supplies
set flops 0
foreach name $added {
    if {[string match SDF* [[[find_inst $name] getMaster] getName]]} { incr flops }
}
puts "eco: [llength $added] cells added ($flops registers), [llength $touched] nets with changed pins"
write_list $build_dir/netlist_cells.txt $added
write_list $build_dir/netlist_registers.txt [lmap {name neighbour} $registers { list $name $neighbour }]
write_list $build_dir/netlist_nets.txt [lmap name $touched { plain_name $name }]
save_eco_stage netlist
