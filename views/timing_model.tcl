source views/libraries.tcl
source views/constraints.tcl
read_layouts
read_corner_libraries $corner
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

set ::clock_tree_built [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] < 64}]

# The chip's own buffer drives the clock pin, so a driving cell here would count twice in every arc.
set sdc_file $views_dir/sulafat_comp.views.sdc
derive_constraints constraints/func.sdc $sdc_file {{set_driving_cell *}}
bound_resets_from_pin $sdc_file
read_sdc $sdc_file
source $platform/setRC.tcl
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

proc routed {block} {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

proc globally_routed {block} {
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} { return 1 }
    }
    return 0
}

# parasitics: sign-off's extraction, else the stage's own, the routed wires, the global routes or
# the placement
# Sign-off's extraction serves only when it was made after the database.
set signoff_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
if {$signoff_spef ne "" && (![file exists $signoff_spef] || [file mtime $signoff_spef] < [file mtime $::env(VIEW_DB)])} {
    error "timing model $corner: $signoff_spef is missing or older than $::env(VIEW_DB)"
}
set stage_spef [expr {[info exists ::env(VIEW_STAGE_SPEF)] ? $::env(VIEW_STAGE_SPEF) : ""}]
set spef_file $views_dir/sulafat_comp_$corner.spef
if {$signoff_spef ne ""} {
    read_spef $signoff_spef
    set source "sign-off parasitics $signoff_spef"
    set origin "the sign-off parasitics [file tail $signoff_spef]"
    file copy -force $signoff_spef $spef_file
} elseif {$stage_spef ne "" && [file exists $stage_spef]} {
    read_spef $stage_spef
    set source "the flow's parasitics $stage_spef"
    set origin "the layout's parasitics [file tail $stage_spef]"
    file copy -force $stage_spef $spef_file
} elseif {[routed $block]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    set source "extracted wires"
    set origin "parasitics extracted from its wires"
} elseif {[globally_routed $block]} {
    estimate_parasitics -global_routing -spef_file $spef_file
    set source "global route estimate"
    set origin "parasitics estimated from its global routes"
} else {
    estimate_parasitics -placement -spef_file $spef_file
    set source "placement estimate"
    set origin "parasitics estimated from its placement"
}
if {$corner eq "SS"} { write_verilog $views_dir/sulafat_comp.v }

# model
puts "timing model $corner: $source, clock [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
report_worst_slack -max
report_worst_slack -min
set lib_file $views_dir/sulafat_comp_$corner.lib
write_timing_model -library_name sulafat_comp_$corner -cell_name sulafat_comp $lib_file.raw

# release header
# The writer's own first line names the program and its build, so the release names its sources
# instead. Neither carries a date or a path.
set input [open $lib_file.raw]
set text [read $input]
close $input
set start [string first "library (" $text]
if {$start < 0} { error "timing model: no library group in $lib_file.raw" }
set output [open $lib_file w]
puts $output "/* sulafat_comp timing model at $corner */"
puts $output "/* written by views/timing_model.tcl (make views, copied to handoff/ by make release_views) */"
puts $output "/* from the layout database [file tail $::env(VIEW_DB)] with $origin */"
puts -nonewline $output [string range $text $start end]
close $output
file delete $lib_file.raw
