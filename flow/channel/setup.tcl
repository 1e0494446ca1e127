# Session set-up shared by the partition's layout stages

set design csu_channel
set results build/$design
if {[info exists ::env(CHANNEL_RESULTS)]} { set results $::env(CHANNEL_RESULTS) }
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
source $::env(FLOW_HOOKS)/hold_repair.tcl
# Hold repair pads only the ends under its margin. Padding ends that meet
# it narrowly put 1,240 buffers into the routed partition to lift hold from
# 9.3 ps to 13.2 ps (the cell count record in runs/).
set_hold_padding missed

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
    if {$stage ne "netlist"} { set_routing_layers -signal M2-M6 -clock M5-M6 }
    # Behind the tree the clock is propagated, and the port budgets count
    # from the registers' mean clock arrival.
    if {[regexp {^(8_|9_|1[0-3]_|final)} $stage]} {
        set ::clock_tree_built 1
        keep_trunk_layers
    }
    read_sdc constraints/$design.sdc
}

# Clock trunk nets, those of the laid-out trunk and those whose loads are
# all clock buffers or inverters, stay on M5 and M6 however short they are.
proc keep_trunk_layers {} {
    set trunk {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[string match clk_trunk_* [$net getName]]} {
            lappend trunk [$net getName]
            continue
        }
        set loads 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} { incr buffers }
        }
        if {$loads > 0 && $buffers == $loads} { lappend trunk [$net getName] }
    }
    source $::env(FLOW_HOOKS)/net_layers.tcl
    keep_net_layers $trunk M5 M6
}

# Clock wire estimates
# The tree's trunk nets run on M5 and M6, where estimates take the layers'
# own values. The platform's figures there are those of a wire between
# neighbours at the least spacing. The trunk keeps three times that
# spacing, and its routed nets extract at 0.113 fF/um on M5 and 0.115
# fF/um on M6 with their landings, against the extraction rules' 0.107
# and 0.096 for the bare wire. Each pin adds some 70 ohm of vias, which
# is counted here as 8% more resistance on the layers' own figures.
# Signal wires are estimated by the platform's signal figure and keep it.
proc clock_wire_rc {} {
    set_layer_rc -layer M5 -resistance 2.08E-02 -capacitance 0.113
    set_layer_rc -layer M6 -resistance 1.28E-02 -capacitance 0.115
}

# Late clock arrival at the flops and at the SRAMs
proc report_clock_arrival {file} {
    set report [open $file w]
    set flops {}
    foreach pin [all_registers -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        lappend flops $arrival
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "name == clk"] {
        puts $report [format "sram %-40s %7.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    set flops [lsort -real $flops]
    puts $report [format "flops %d: min %.1f mean %.1f max %.1f" [llength $flops] [lindex $flops 0] \
        [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [lindex $flops end]]
    close $report
}

# The reference register of the port budgets is picked when the SDC is read,
# so it is read again once the wires have new parasitics.
# Extraction reaches the timer through a SPEF file, written and read back.
proc extracted_wires {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc refresh_constraints {parasitics} {
    global design
    {*}$parasitics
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

# Threshold mix
# Repair reaches for SLVT wherever it gains a little. Cells whose worst path
# keeps more than ROOM ps go back to their LVT twin, most slack first, in
# rounds of at most 1,000 with the timing updated between them, until SLVT
# holds at most SHARE of the cells or no SLVT cell has that much room. The
# twins share one footprint, so the placement and the wires stand.
proc limit_slvt {share room {parasitics {estimate_parasitics -placement}}} {
    for {set round 0} {$round < 30} {incr round} {
        set cells [[ord::get_db_block] getInsts]
        set slvt {}
        foreach inst $cells {
            if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { lappend slvt $inst }
        }
        set excess [expr {[llength $slvt] - int($share * [llength $cells])}]
        if {$excess <= 0} return
        set spare {}
        foreach inst $slvt {
            set slack 1e30
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            if {$slack > $room} { lappend spare [list $inst $slack] }
        }
        if {![llength $spare]} return
        foreach entry [lrange [lsort -real -decreasing -index 1 $spare] 0 [expr {min($excess, 1000) - 1}]] {
            set inst [lindex $entry 0]
            set twin [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
            if {$twin ne "NULL"} { $inst swapMaster $twin }
        }
        {*}$parasitics
    }
}

# Share of each threshold flavour among the logic cells, taps and fillers aside
proc report_vt {file} {
    set counts {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} { dict incr counts $flavor }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set report [open $file w]
    dict for {flavor count} $counts {
        puts $report [format "%-3s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
    }
    close $report
}
