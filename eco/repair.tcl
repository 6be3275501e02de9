set corners {SS FF}
source eco/common.tcl
source eco/fill.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints 0
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
set touched [read_list $build_dir/place_nets.txt]
set setup_target 30.0

# endpoints of the ECO
# Every register input and output port behind a net whose pins changed, the inputs of the registers
# on a clock leaf that gained a sink, and what those registers launch into.
proc eco_endpoints {names} {
    set signal_nets {}
    set launch {}
    set pins {}
    foreach name $names {
        set net [find_net $name]
        if {[$net getSigType] eq "CLOCK" || [string match clknet_* $name]} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
                set inst_name [plain_name [$inst getName]]
                foreach pin {D SI SE} { lappend pins [get_pins $inst_name/$pin] }
                lappend launch [get_pins $inst_name/QN]
            }
        } else {
            lappend signal_nets [get_nets [plain_name $name]]
        }
    }
    lappend pins {*}[get_fanout -from $signal_nets -endpoints_only]
    if {[llength $launch]} { lappend pins {*}[get_fanout -from $launch -endpoints_only] }
    return [lsort -unique [lmap pin $pins { get_full_name $pin }]]
}

proc flow_extraction {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    read_spef $::build_dir/$name.spef
}

# The sign-off's extraction is made again from the DEF by the views' own script, in the open tool.
proc signoff_extraction {name} {
    set extractor [expr {[info exists ::env(EXTRACTOR)] ? $::env(EXTRACTOR) : "openroad -exit -no_splash -no_init -threads 4"}]
    set ::env(VIEW_DEF) $::build_dir/$name.def
    set ::env(SPEF_FILE) $::build_dir/${name}_signoff.spef
    exec {*}$extractor views/extract.tcl > $::build_dir/logs/${name}_extract.log 2>@1
    read_spef $::build_dir/${name}_signoff.spef
}

# hold at FF and setup at SS on both extractions, one line an endpoint
proc compare_extractions {name endpoints report} {
    flow_extraction $name
    set flow_hold [endpoint_slacks $endpoints min FF]
    set flow_setup [endpoint_slacks $endpoints max SS]
    signoff_extraction $name
    set signoff_hold [endpoint_slacks $endpoints min FF]
    set signoff_setup [endpoint_slacks $endpoints max SS]
    read_spef $::build_dir/$name.spef

    set file [open $report w]
    puts $file [format "%-72s %9s %9s %7s %9s %9s %7s" endpoint hold_flow hold_sign diff setup_flow setup_sign diff]
    set hold_difference 0.0
    set setup_difference 0.0
    foreach endpoint $endpoints {
        set fields [list $endpoint]
        foreach {flow signoff kind} [list $flow_hold $signoff_hold hold $flow_setup $signoff_setup setup] {
            if {[dict exists $flow $endpoint] && [dict exists $signoff $endpoint]} {
                set difference [expr {[dict get $flow $endpoint] - [dict get $signoff $endpoint]}]
                set ${kind}_difference [expr {max([set ${kind}_difference], $difference)}]
                lappend fields [dict get $flow $endpoint] [dict get $signoff $endpoint] [format %.2f $difference]
            } else {
                lappend fields - - -
            }
        }
        puts $file [format "%-72s %9s %9s %7s %9s %9s %7s" {*}$fields]
    }
    puts $file [format "largest difference, flow above sign-off: hold %.2f ps, setup %.2f ps" $hold_difference $setup_difference]
    close $file
    return [list $hold_difference $setup_difference $flow_hold $flow_setup]
}

proc route_nets {names report} {
    global_route -start_incremental
    foreach name $names {
        set wire [[find_net $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
}

# margins from the extractions
# Each margin is the largest amount by which the flow's extraction reads an ECO endpoint above the
# sign-off's, rounded up to a tenth of a picosecond and never below 0.
set endpoints [eco_endpoints $touched]
puts "eco: [llength $endpoints] endpoints behind the ECO's nets and clock leaves"
lassign [compare_extractions route $endpoints $report_dir/eco_extraction_margins.txt] hold_difference setup_difference hold setup
set hold_margin [expr {max(0.0, ceil($hold_difference * 10) / 10.0)}]
set setup_margin [expr {max(0.0, ceil($setup_difference * 10) / 10.0)}]
write_list $build_dir/eco_margins.txt [list "hold_margin_ps $hold_margin" "setup_margin_ps $setup_margin"]

# hold repair
# A hold cell goes ahead of each ECO endpoint that misses the margin, in fill beside the register, one
# size slower for every 12 ps of the miss. An endpoint within 20 ps of the setup aim is not delayed,
# since the hold cell can cost it that much at SS. Rounds repeat on fresh extraction until none misses.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set added {}
set number 0
read_rows
for {set round 1} {$round <= 4} {incr round} {
    set misses {}
    dict for {endpoint slack} $hold {
        if {$slack < $hold_margin} { lappend misses $endpoint $slack }
    }
    puts "eco: hold round $round, [expr {[llength $misses] / 2}] endpoints below $hold_margin ps"
    if {![llength $misses]} break
    set changed {}
    foreach {endpoint slack} $misses {
        if {![regexp {^(.*)/([A-Z0-9]+)$} $endpoint -> inst_name pin]} { error "eco: hold miss at the port $endpoint" }
        if {[dict exists $setup $endpoint] && [dict get $setup $endpoint] < $setup_target + $setup_margin + 20.0} {
            error "eco: $endpoint misses hold by [expr {$hold_margin - $slack}] ps with too little setup slack to mend it"
        }
        set deficit [expr {$hold_margin - $slack}]
        set cell [lindex $hold_cells [expr {min(3, int($deficit / 12.0))}]]
        set iterm [find_iterm $inst_name $pin]
        set upstream [$iterm getNet]
        set delayed [odb::dbNet_create $block [format eco_hold_net_%d $number]]
        set buffer [odb::dbInst_create $block [$db findMaster $cell] [format eco_hold_%d $number]]
        incr number
        $iterm disconnect
        $iterm connect $delayed
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $delayed
        lassign [centre [$iterm getInst]] x y
        place_cell $buffer $x $y
        lappend added [$buffer getName]
        lappend changed [plain_name [$upstream getName]] [$delayed getName]
        puts [format "eco: %s before %s, %.2f ps short" $cell $endpoint $deficit]
    }
    check_supplies
    route_nets $changed $report_dir/repair_drc.rpt
    lappend touched {*}$changed
    flow_extraction repair
    set hold [endpoint_slacks $endpoints min FF]
    set setup [endpoint_slacks $endpoints max SS]
}
if {$round > 4} { error "eco: hold still misses after four rounds" }

# setup through the ECO's own cells
# The ECO's own paths are short, so no setup repair is made: a path through a new cell under the
# target and its margin is an error, and so is an ECO endpoint under it that reads less setup slack
# than in release 1.1 on that release's own extraction. Endpoints that were as close before are
# listed.
set own_pins {}
foreach name [read_list $build_dir/place_cells.txt] {
    if {[string match eco_fill_* $name] || [string match *.u_spare.* $name] || [string match *.u_tie.* $name]} continue
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend own_pins [get_pins [plain_name [$inst getName]]/[[$iterm getMTerm] getName]]
        }
    }
}
lappend own_pins {*}[lmap name $added { get_pins [plain_name $name]/Y }]
set worst_own ""
foreach pin $own_pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst_own eq "" || $slack < [lindex $worst_own 1]} { set worst_own [list [get_full_name $pin] $slack] }
}
set worst_setup ""
dict for {endpoint slack} $setup {
    if {$worst_setup eq "" || $slack < [lindex $worst_setup 1]} { set worst_setup [list $endpoint $slack] }
}
set worst_hold ""
dict for {endpoint slack} $hold {
    if {$worst_hold eq "" || $slack < [lindex $worst_hold 1]} { set worst_hold [list $endpoint $slack] }
}
set lines [list \
    [format "hold margin %.1f ps, setup margin %.1f ps over the target of %.0f ps" $hold_margin $setup_margin $setup_target] \
    [format "worst setup through a new cell %.2f ps at %s" [lindex $worst_own 1] [lindex $worst_own 0]] \
    [format "worst ECO endpoint setup at SS %.2f ps at %s" [lindex $worst_setup 1] [lindex $worst_setup 0]] \
    [format "worst ECO endpoint hold at FF %.2f ps at %s" [lindex $worst_hold 1] [lindex $worst_hold 0]] \
    [format "hold buffers inserted %d" [llength $added]]]
set base_setup [read_slacks $build_dir/base_setup.txt]
set worse {}
dict for {endpoint slack} $setup {
    if {$slack >= $setup_target + $setup_margin} continue
    set before [expr {[dict exists $base_setup $endpoint] ? [dict get $base_setup $endpoint] : "-"}]
    lappend lines [format "ECO endpoint under the target and its margin: %s %.2f ps, release 1.1 %s ps" $endpoint $slack $before]
    if {$before eq "-" || $slack < $before - 0.1} { lappend worse $endpoint }
}
write_list $report_dir/eco_repair.txt $lines
foreach line $lines { puts "eco: $line" }
if {[llength $worse]} {
    error "eco: [llength $worse] ECO endpoints under [expr {$setup_target + $setup_margin}] ps lost setup against release 1.1, such as [lindex $worse 0]"
}
if {[lindex $worst_own 1] < $setup_target + $setup_margin} {
    error "eco: a path through [lindex $worst_own 0] has [lindex $worst_own 1] ps of setup, under [expr {$setup_target + $setup_margin}] ps"
}

check_placement -verbose
check_supplies
write_removed $build_dir/repair_removed.tsv
write_list $build_dir/repair_cells.txt [lsort -unique [concat [read_list $build_dir/place_cells.txt] [lmap name $added { plain_name $name }] \
    [lmap inst [$block getInsts] { expr {[string match eco_fill_* [$inst getName]] ? [$inst getName] : [continue]} }]]]
write_list $build_dir/repair_nets.txt [lsort -unique $touched]
save_eco_stage repair
