set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $out

# libraries at SS: LVT first for the units and the flops, SLVT logic, macros last
set cell_libs {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
               SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
    lappend cell_libs $libs/asap7sc7p5t_$group
}
read_liberty {*}$cell_libs
read_liberty $libs/fakeram7_256x256.lib $libs/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram_256x128.lef

# every flop must have an SDFH twin, so no DFFHQx4, falling-edge flops or latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_slang -top sulafat_comp {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/sulafat_comp.v
