# Session set-up shared by the top's layout stages

set design shendi_csu
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)

# Inputs, from the make include or their usual places
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set results [setting TOP_RESULTS build/$design]
set netlist [setting TOP_NETLIST $results/synth.v]
set constraints [setting TOP_SDC constraints/$design.sdc]
set channel_lef [setting CHANNEL_LEF build/csu_channel/views/csu_channel.lef]
set channel_lib [setting CHANNEL_LIB build/csu_channel/views/csu_channel_SS.lib]
file mkdir $results

# kit views at the slow corner, which placement repairs against, and the channel's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $channel_lef
foreach tag {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $channel_lib

source flow/cells.tcl

# Open the last stage's database, or the netlist for the first stage
proc open_stage {stage} {
    global design results netlist constraints platform dont_use_cells
    if {$stage eq "netlist"} {
        read_verilog $netlist
        link_design $design
    } else {
        read_db $results/$stage.odb
    }
    set_dont_use [lmap cell $dont_use_cells { string map {SDF SDFL} $cell }]
    source $platform/setRC.tcl
    read_sdc $constraints
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
}
