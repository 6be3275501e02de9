set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} { error "views: corner '$corner' is none of SS, TT and FF" }
set views_dir [expr {[info exists ::env(VIEWS_BUILD)] ? $::env(VIEWS_BUILD) : "build/views"}]
file mkdir $views_dir

# technology and cells
proc read_layouts {} {
    foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
                 fakeram7_256x256.lef fakeram_256x128.lef} {
        read_lef $::platform/lef/$lef
    }
}

# timing at one corner
# The SRAMs have a typical view only, which serves every corner under the constraints' 10% derate.
proc read_corner_libraries {corner} {
    foreach vt {LVT SLVT} {
        foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                           OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty $::platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    read_liberty $::platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    read_liberty $::platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty $::platform/lib/NLDM/fakeram_256x128.lib
}
