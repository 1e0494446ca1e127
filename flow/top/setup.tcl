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

    # Planned clock insertion at SS
    # Until the tree is built, the strip's registers are given the planned
    # mean insertion of clk (560 ps) and the partitions' registers the
    # trunk's 330 ps to their pin and the 280 ps inside. A latency on a
    # partition's clock pin counts to its registers, through the clock tree
    # delay of its view.
    set_clock_latency 560 [get_clocks clk]
    set_clock_latency 610 [get_pins -of_objects [get_cells -filter "ref_name == csu_channel"] -filter "name == clk"]

    # scan_en runs from the west edge to every flop of the strip and into all
    # six partitions, up to 650 um, and is held constant in every mode that
    # sign-off times at 709 ps. The flow gives its paths two cycles, so
    # repair builds its tree and leaves the functional paths first.
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    set_multicycle_path 1 -hold -from [get_ports scan_en]
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
}

# Tie cells whose net has lost every load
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
        } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# The port that clocks a flop, followed back from its CLK net through clock
# gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}
