source views/libraries.tcl
read_layouts
read_def $::env(VIEW_DEF)

# via resistances
# The extraction rules hold no via resistance, so the kit's values in setRC.tcl, in kilohms, are set
# on the cut layers, as the sign-off's own extraction does.
set input [open $platform/setRC.tcl]
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $input

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "extraction: $::env(SPEF_FILE) from [file tail $::env(VIEW_DEF)]"
