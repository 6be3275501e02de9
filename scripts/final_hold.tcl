source views/libraries.tcl
set netlist $::env(HOLD_NETLIST)
set spef $::env(HOLD_SPEF)
set table $::env(HOLD_TABLE)
set cell_table $::env(HOLD_CELLS)
foreach input [list $netlist $spef] {
    if {![file exists $input]} { error "final hold: $input is missing" }
}

# the final block with the sign-off's settings of the constraints
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(CHAIN_PORT_BUDGET)
read_corner_libraries FF
read_verilog $netlist
link_design sulafat_comp
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc path_cells {path} {
    set cells {}
    foreach pin [$path pins] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash > 0} { lappend cells [string range $name 0 [expr {$slash - 1}]] }
    }
    return $cells
}

# worst hold slack of every endpoint, with its startpoint and the cells of its launch, data and capture paths
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} { error "final hold: no hold check" }
set output [open $table.new w]
puts $output "endpoint\tslack_ps\tstartpoint\tcells"
foreach end $ends {
    set cells [path_cells [$end path]]
    set capture [$end target_clk_path]
    if {$capture ni {NULL {}}} { lappend cells {*}[path_cells $capture] }
    puts $output [join [list [get_full_name [[$end path] pin]] [format %.3f [expr {[$end slack] * 1e12}]] \
        [get_full_name [get_property $end startpoint]] [join [lsort -unique $cells] " "]] \t]
}
close $output
file rename -force $table.new $table

set output [open $cell_table.new w]
foreach cell [get_cells *] {
    puts $output "[get_full_name $cell]\t[get_property $cell ref_name]"
}
close $output
file rename -force $cell_table.new $cell_table
puts "final hold: [llength $ends] endpoints in $table"
