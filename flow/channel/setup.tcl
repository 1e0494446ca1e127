# Session set-up shared by the partition's layout stages

set design csu_channel
set results build/$design
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)

# kit views, slow corner unless FLOW_CORNER names FF or TT
set corner SS
if {[info exists ::env(FLOW_CORNER)]} { set corner $::env(FLOW_CORNER) }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach tag {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

source flow/cells.tcl

# Open the last stage's database, or the netlist for the first stage.
proc open_stage {stage} {
    global design results platform dont_use_cells
    if {$stage eq "netlist"} {
        read_verilog $results/synth.v
        link_design $design
    } else {
        read_db $results/$stage.odb
    }
    set_dont_use [lmap cell $dont_use_cells { string map {SDF SDFL} $cell }]
    source $platform/setRC.tcl
    read_sdc constraints/$design.sdc
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
}

# Tie cells whose net has lost every load.
proc remove_idle_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
            continue
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
