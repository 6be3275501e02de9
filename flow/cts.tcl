set corners {SS FF}
source flow/libraries.tcl
read_db $build_dir/place.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# Timing repair took out the buffer that placement put on the ring reset, which then met logic
# straight from the pin. Every port that is no clock gets a buffer, and all are kept from repair.
foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] in {clk ring_clk}} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set buffers [lmap load $loads { expr {[string match BUF* [get_property [$load instance] ref_name]] ? [$load instance] : [continue]} }]
    if {[llength $buffers] == [llength $loads]} {
        foreach buffer $buffers { set_dont_touch $buffer }
        continue
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "cts: buffer on [get_name $port]"
}
foreach port [get_ports -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    if {[string match BUF* [get_property [$driver instance] ref_name]]} {
        set_dont_touch [$driver instance]
        continue
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "cts: buffer on [get_name $port]"
}
detailed_placement

# port buffers beside their pins
# Placement left input buffers up to 50 um inside the block, so the neighbour's driver charged that
# wire and its pin read 6 fF, and hold repair split the port net ahead of the buffer. Each port
# buffer is moved into the row beside its pin and held there, and its port net is kept from repair.
# scan_en is left out, since the shift stage delays its root.
set core [$block getCoreArea]
set port_buffers {}
foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
    set name [get_name $port]
    if {$name in {clk ring_clk scan_en}} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set side [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    set pins [get_pins -quiet -of_objects $net -filter "direction == $side"]
    if {![llength $pins]} continue
    set_dont_touch $net
    set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach pin $pins {
        set inst [$block findInst [get_name [$pin instance]]]
        set master [$inst getMaster]
        set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set bottom [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        lappend port_buffers $inst
    }
}
detailed_placement
foreach inst $port_buffers { $inst setPlacementStatus FIRM }
puts "cts: [llength $port_buffers] port buffers beside their pins"

# clock gates copied by region
source flow/clock_gates.tcl
detailed_placement

# The tree runs on M5 to M7, so its wires are estimated with M5's RC in place of the platform's
# 51 ohm/um, which would ask for a deeper tree than the routed one needs.
set_wire_rc -clock -layer M5

# tree
# The SRAM clock pins stay on clk and are balanced as sinks of the register tree. Taken off before
# the tree and joined to leaves after it, they came 40 ps later than the latest register, and the
# skew rose from 35 to 59 ps.
# Only the two largest buffers build the tree. With BUFx4 and BUFx8 allowed, a BUFx8 drove the
# 280 um trunk from the root to the three branches with a slew of 100 ps, and each stage below it
# took 75 ps, which put the latest register at 350 ps when routed. With the slew aim at 60 ps
# rather than 75, the levels are alike enough to hold the routed skew within 25 ps. SLVT buffers
# took 40 ps off the latency but 0.3 mW more power in the tree, which the latency did not need.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
    -no_inverters -max_skew 20 -max_slew 60

# root beside the clock pin
# The tree builder put the root buffer 110 um from the pin, into the west channel, so the port's
# weak driver charged that wire with a slew of 65 ps and the root took 47 ps. Next to the pin the
# root drives the wire itself.
# The ring root stood 100 um from its pin, which then read 13 fF.
foreach clock {clk ring_clk} {
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set root [$block findInst clkbuf_0_$clock]
    $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]
    $root setPlacementStatus PLACED
}
detailed_placement

estimate_parasitics -placement
source flow/clock_leaves.tcl
balance_clock_tree 20
detailed_placement
check_supplies

# Port budgets count from the tree's mean arrival, which the constraints read once the tree stands.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# scan chains by clock leaf
source flow/scan_order.tcl
estimate_parasitics -placement

# repair, setup at SS and hold at FF
# The SRAM inputs need 50 ps of hold at every corner, which the kit's hold buffers give in fewer
# cells than plain buffers, so they are free for hold repair alone. Hold is repaired without margin:
# the placement estimate reads hold a median 11 ps below the sign-off's on the endpoints that it
# repairs, and the routed stages repair the rest on extracted wires.
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 0
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement
check_placement -verbose
check_supplies
check_constrained

save_stage cts

# reports, setup and hold over both corners
set report_dir $build_dir/reports
file mkdir $report_dir
report_worst_slack -max > $report_dir/cts_wns.txt
report_tns > $report_dir/cts_tns.txt
report_worst_slack -min > $report_dir/cts_hold.txt
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/cts_endpoints.txt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/cts_hold_endpoints.txt
report_clock_latency -corner SS > $report_dir/cts_latency.txt
report_clock_skew -corner SS > $report_dir/cts_skew.txt
report_design_area > $report_dir/cts_area.txt
foreach name {wns tns hold latency area} { puts "cts: [exec cat $report_dir/cts_$name.txt]" }
