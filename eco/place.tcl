source eco/common.tcl
source flow/scan_chains.tcl
source eco/fill.tcl
read_db $build_dir/netlist.odb
set block [ord::get_db_block]
set db [ord::get_db]
set new_names [read_list $build_dir/netlist_cells.txt]
set new_cells [lmap name $new_names { find_inst $name }]
set touched [read_list $build_dir/netlist_nets.txt]

read_rows

# placed cells on the small nets of a cell: clock leaves and scan enable trees are left out
proc placed_neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell isPlaced] && [lsearch -exact $found $cell] < 0} { lappend found $cell }
        }
    }
    return $found
}

# Registers go first, each beside the register whose clock leaf it shares. The other cells follow in
# the order of how many placed neighbours they have, each at their centre. A spare tie goes beside the
# tie of its bit.
set neighbours {}
foreach line [read_list $build_dir/netlist_registers.txt] {
    lassign $line name neighbour
    dict set neighbours $name $neighbour
    lassign [centre [find_inst $neighbour]] x y
    place_cell [find_inst $name] $x $y
}
set waiting [lmap name [lsearch -all -inline -not -glob $new_names "*.u_spare.*"] {
    expr {[dict exists $neighbours $name] ? [continue] : [find_inst $name]}
}]
while {[llength $waiting]} {
    set best ""
    set best_count 0
    foreach inst $waiting {
        set count [llength [placed_neighbours $inst]]
        if {$count > $best_count} {
            set best $inst
            set best_count $count
        }
    }
    if {$best eq ""} { error "eco: [llength $waiting] new cells have no placed neighbour" }
    set x 0
    set y 0
    foreach other [placed_neighbours $best] {
        lassign [centre $other] other_x other_y
        incr x $other_x
        incr y $other_y
    }
    place_cell $best [expr {$x / $best_count}] [expr {$y / $best_count}]
    set waiting [lsearch -all -inline -not -exact $waiting $best]
}
foreach name [lsearch -all -inline -glob $new_names "*.u_spare.*"] {
    set prefix [join [lrange [split $name .] 0 1] .]
    foreach candidate $new_names {
        if {[string first $prefix.u_tie. $candidate] == 0} { set tie [find_inst $candidate] }
    }
    lassign [centre $tie] x y
    place_cell [find_inst $name] $x $y
}
puts "eco: [llength $new_cells] cells placed on [llength $removed] fill cells, $refill fill cells laid in what was left"

# scan chains
# A new register joins the chain of its clock leaf between two registers of that leaf, where it adds
# the least wire. The hop into it then comes from the same leaf, as the hops around it did.
set description {}
set file [open $base_dir/scan_chains_cts.json]
set text [read $file]
close $file
set headers [regexp -all -inline {"chain": (\d+), "clock": "([^"]+)", "scan_in": "([^"]+)", "scan_out": "([^"]+)", "length": (\d+), "inverting_stages": (\d+)} $text]
set lists [regexp -all -inline {"flops": \[(.*?)\]\}} $text]
if {[llength $headers] / 7 != [llength $lists] / 2} { error "eco: chain headers and flop lists of $base_dir/scan_chains_cts.json do not pair" }
foreach {match number clock scan_in scan_out length inversions} $headers {whole names} $lists {
    set flops [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $names] { set name }]
    if {[llength $flops] != $length} { error "eco: chain $number lists [llength $flops] flops for a length of $length" }
    lappend description [dict create chain $number clock $clock scan_in $scan_in scan_out $scan_out \
        length $length inversions $inversions flops $flops]
}
if {[llength $description] == 0} { error "eco: no chain read from $base_dir/scan_chains_cts.json" }

proc leaf {name} {
    return [[[find_iterm $name CLK] getNet] getName]
}

proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach name [dict keys $neighbours] {
    set inst [find_inst $name]
    set net [leaf $name]
    set best ""
    set best_cost ""
    foreach chain $description {
        set flops [dict get $chain flops]
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set before [lindex $flops [expr {$index - 1}]]
            set after [lindex $flops $index]
            if {[leaf $before] ne $net || [leaf $after] ne $net} continue
            set cost [expr {[distance [find_inst $before] $inst] + [distance $inst [find_inst $after]] \
                - [distance [find_inst $before] [find_inst $after]]}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list [dict get $chain chain] $index]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} { error "eco: no two registers of leaf $net stand together in a chain" }
    lassign $best number index
    set chain [lindex $description $number]
    set flops [dict get $chain flops]
    set after [lindex $flops $index]
    set scan_input [find_iterm $after SI]
    set hop [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SI] connect $hop
    set output [[$inst findITerm QN] getNet]
    $scan_input connect $output
    foreach changed [list $hop $output] {
        if {[lsearch -exact $touched [plain_name [$changed getName]]] < 0} { lappend touched [plain_name [$changed getName]] }
    }
    dict set chain flops [linsert $flops $index $name]
    dict incr chain length
    dict incr chain inversions
    lset description $number $chain
    puts [format "eco: %s joins chain %d before %s (%.1f um more wire)" $name $number $after [expr {$best_cost / 1000.0}]]
}
write_chain_description $build_dir/scan_chains_cts.json $description

write_removed $build_dir/place_removed.tsv
check_placement -verbose
check_supplies
write_list $build_dir/place_nets.txt $touched
write_list $build_dir/place_cells.txt [concat [read_list $build_dir/netlist_cells.txt] \
    [lmap inst [$block getInsts] { expr {[string match eco_fill_* [$inst getName]] ? [$inst getName] : [continue]} }]]
save_eco_stage place
