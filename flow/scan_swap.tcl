source flow/libraries.tcl
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Every plain rising-edge flop becomes its SDFH twin of the same drive, under the same name, as the
# two masters differ in pins. The scan enable joins now, and the scan inputs are stitched by location
# after the first global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { incr left }
}
puts "scan swap: $swapped flops swapped, $left flops or latches left without scan"

check_supplies
save_stage scan_swap
