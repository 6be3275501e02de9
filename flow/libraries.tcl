set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set synth_dir [expr {[info exists ::env(SYNTH_BUILD)] ? $::env(SYNTH_BUILD) : "build/synth"}]

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef

# timing at SS, and at FF too where a stage sets corners before sourcing this file
if {![info exists corners]} { set corners SS }
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach group {AO_LVT_@_nldm_211120.lib.gz INVBUF_LVT_@_nldm_220122.lib.gz OA_LVT_@_nldm_211120.lib.gz
                   SEQ_LVT_@_nldm_220123.lib SIMPLE_LVT_@_nldm_211120.lib.gz
                   AO_SLVT_@_nldm_211120.lib.gz INVBUF_SLVT_@_nldm_220122.lib.gz OA_SLVT_@_nldm_211120.lib.gz
                   SIMPLE_SLVT_@_nldm_211120.lib.gz} {
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $corner] $group]
    }
    # the SRAMs have a typical view only, which serves every corner
    read_liberty {*}$scope $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty {*}$scope $platform/lib/NLDM/fakeram_256x128.lib
}

# Layout stages hold the chain port paths to the plan's budget; reports against the sign-off delays
# read the constraints with a budget of 0.
proc read_constraints {{chain_budget 250}} {
    set ::env(SCAN_ENABLE_FREE) 1
    if {$chain_budget > 0} {
        set ::env(CHAIN_PORT_BUDGET) $chain_budget
    } else {
        unset -nocomplain ::env(CHAIN_PORT_BUDGET)
    }
    read_sdc constraints/func.sdc
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# repair steps that use the router's own commands
source tools/layout_hooks.tcl

# cells kept out of every repair, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}

# Every cell added since the grid gets its supplies here, and none may be left without.
proc check_supplies {} {
    global_connect
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend missing [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] supply pins are unconnected, such as [lrange $missing 0 4]"
    }
}

# Nothing may stay unconstrained but what the flow leaves free on purpose: the scan enable pins,
# which only the shift mode times, and the reset pins with the flops that they reach, which only
# set_max_delay bounds.
proc check_constrained {} {
    set bounded {rst_n ring_rst_n}
    foreach pin [get_fanout -from [get_ports {rst_n ring_rst_n}] -endpoints_only] {
        lappend bounded [get_full_name $pin]
    }
    with_output_to_variable report {check_setup -verbose}
    set findings {}
    set heading ""
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} continue
        set name [string trim $line]
        if {$name eq "" || [string match */SE $name] || $name in $bounded} continue
        # an input that drives nothing ends no path
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input" &&
            [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} continue
        lappend findings "$heading $name"
    }
    if {[llength $findings]} {
        error "constraints leave [llength $findings] items open, such as [lrange $findings 0 3]"
    }
}
