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

# kit views at the slow corner unless FLOW_CORNER names FF or TT, and the channel's abstract
set corner [setting FLOW_CORNER SS]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $channel_lef
foreach tag {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*]] 0]
    }
}
set channel_lib [string map [list _SS.lib _$corner.lib] $channel_lib]
read_liberty $channel_lib

source flow/cells.tcl
source $::env(FLOW_HOOKS)/hold_repair.tcl

# Open the last stage's database, or the netlist for the first stage. The
# clocks are planned until the tree is built, ideal while it is built and
# propagated after it.
proc open_stage {stage {clocks planned}} {
    global design results netlist constraints platform dont_use_cells
    if {$stage eq "netlist"} {
        read_verilog $netlist
        link_design $design
    } else {
        read_db $results/$stage.odb
    }
    set_dont_use [lmap cell $dont_use_cells { string map {SDF SDFL} $cell }]
    source $platform/setRC.tcl
    if {$stage ne "netlist"} { set_routing_layers -signal M2-M7 -clock M6-M7 }
    if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
    read_sdc $constraints

    switch $clocks {
        planned {
            # Planned clock insertion at SS
            # Until the tree is built, the strip's registers are given the
            # planned mean insertion of clk (560 ps) and the partitions'
            # registers the trunk's 330 ps to their pin and the 280 ps
            # inside. A latency on a partition's clock pin counts to its
            # registers, through the clock tree delay of its view.
            set_clock_latency 560 [get_clocks clk]
            set_clock_latency 610 [get_pins -of_objects [get_cells -filter "ref_name == csu_channel"] -filter "name == clk"]
        }
        propagated {
            set_propagated_clock [all_clocks]
            keep_trunk_layers
            refresh_constraints {estimate_parasitics -placement}
        }
        ideal {}
        default { error "open_stage: clocks are planned, ideal or propagated, not $clocks" }
    }
}

# Clock trunk nets, those whose loads are all clock buffers, inverters or
# partition clock pins, stay on M6 and M7 however short they are.
proc keep_trunk_layers {} {
    set trunk {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} { incr buffers }
        }
        if {$loads > 0 && $buffers == $loads} { lappend trunk [$net getName] }
    }
    source $::env(FLOW_HOOKS)/net_layers.tcl
    keep_net_layers $trunk M6 M7
}

# Parasitics, then the SDC again. The port budgets name the register
# nearest the mean clock arrival, which is picked as the SDC is read and
# moves with every new set of wires.
proc refresh_constraints {parasitics} {
    {*}$parasitics
    read_sdc $::constraints
}

# The timer takes an extraction only through a SPEF, written and read back.
proc extracted_wires {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
}

# Cells, taps, utilization of the rows and the SLVT share, into a file.
# Fillers count as neither.
proc report_cells {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set cell_area 0.0
    set cells 0
    set taps 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            incr taps
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set out [open $file w]
    puts $out [format "cells %d and %d taps, cell area %.1f um2 in %.1f um2 of rows, utilization %.1f%%" \
        $cells $taps $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
    puts $out [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
    close $out
}

# Late rising clock arrival at each partition clock pin, with the range of
# insertion inside that the partition's view puts behind it, and over the
# strip's registers of each clock, into a file
proc report_insertion {file} {
    set handle [open $::channel_lib]
    set view [read $handle]
    close $handle
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"} $view -> inside]} {
        error "report_insertion: $::channel_lib gives no clock tree path"
    }
    set inside [lsort -real [split $inside ,]]
    set out [open $file w]
    puts $out [format "insertion inside a partition, by its view: %.1f to %.1f ps" [lindex $inside 0] [lindex $inside end]]
    set ends {}
    foreach k {0 1 2 3 4 5} {
        set arrival [get_property [get_pins u_channel$k/clk] arrival_max_rise]
        lappend ends [expr {$arrival + [lindex $inside 0]}] [expr {$arrival + [lindex $inside end]}]
        puts $out [format "u_channel$k/clk %.1f ps, its registers %.1f to %.1f ps" $arrival {*}[lrange $ends end-1 end]]
    }
    foreach clock {clk reg_clk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
        }
        set arrivals [lsort -real $arrivals]
        puts $out [format "%s at %d strip registers: min %.1f mean %.1f max %.1f ps" $clock [llength $arrivals] \
            [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
        if {$clock eq "clk"} { lappend ends [lindex $arrivals 0] [lindex $arrivals end] }
    }
    set ends [lsort -real $ends]
    puts $out [format "clk registers of the strip and the partitions: %.1f to %.1f ps, a spread of %.1f ps" \
        [lindex $ends 0] [lindex $ends end] [expr {[lindex $ends end] - [lindex $ends 0]}]]
    puts $out [format "mean arrival of clk, midway between early and late: %.1f ps" [mean_clock_arrival clk]]
    close $out
}

# Threshold swaps on the paths whose setup slack lies between -REACH and
# MARGIN: each cell goes to its faster twin (RVT to LVT to SLVT), with the
# timing taken afresh between rounds. The twins of the kit share size and
# pins, so a routed layout stands. The repair's own vt_swap may also trade
# a cell for one of another size (BUFx4f for BUFx5), which opens its
# routes. Paths that miss by more are a fault to mend, not to cover.
# Paths from input ports are left alone: the ECO settled them against their
# hold at FF, which a swap here would spend unseen.
proc swap_failing_paths {margin reach rounds} {
    global dont_use_cells
    set db [ord::get_db]
    set block [ord::get_db_block]
    set barred [lmap cell $dont_use_cells { string map {SDF SDFL} $cell }]
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set done {}
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $margin -slack_min [expr {-$reach}]] {
            if {[get_property [get_property $path startpoint] is_port]} continue
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {[dict exists $done [$inst getName]]} continue
                dict set done [$inst getName] 1
                if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base flavor]} continue
                set name ${base}_ASAP7_75t_[dict get {R L L SL} $flavor]
                if {[llength [lmap pattern $barred { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
                set twin [$db findMaster $name]
                if {$twin eq "NULL"} continue
                $inst swapMaster $twin
                incr swapped
            }
        }
        if {![dict size $done]} break
    }
    puts "swap_failing_paths: $swapped threshold swaps, worst setup slack [format %.1f [sta::worst_slack -max]]"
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
