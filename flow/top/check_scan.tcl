# Holds the top's own scan to its rules; CHECK_STAGE names the stage database, and any miss exits 1

source flow/top/setup.tcl
read_db $results/[setting CHECK_STAGE 8_place].odb

set block [ord::get_db_block]
set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "check_scan: pass  $name $detail"
    } else {
        puts "check_scan: FAIL  $name $detail"
        incr ::failures
    }
}

# Flops: scan flops, except the asynchronous-reset pair
set scan_flops {}
set plain {}
set asynchronous {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFFASRHQN* $master]} {
        lappend asynchronous [$inst getName]
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        lappend plain [$inst getName]
    }
}
verdict flops [expr {[llength $scan_flops] > 0 && ![llength $plain]}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 4]"
verdict asynchronous_reset [expr {[llength $asynchronous] == 2}] \
    "[llength $asynchronous] asynchronous-reset flops left off the chains: $asynchronous"

# Enables: each SE and clock gate's SE on scan_en, through buffers and an
# even count of inverters
set scan_enable [[$block findBTerm scan_en] getNet]
proc from_scan_enable {net} {
    set inversions 0
    while {$net ne "NULL" && $net ne $::scan_enable} {
        set source "NULL"
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
        if {$source eq "NULL"} { return 0 }
        set master [[$source getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    expr {$net ne "NULL" && $inversions % 2 == 0}
}
set stray {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} continue
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} { lappend stray [$inst getName] }
}
verdict scan_enable [expr {![llength $stray]}] "[llength $stray] flops or gates off scan_en [lrange $stray 0 4]"

# Chains: scan_in[k], through SI and QN, to scan_out[k]; buffers that
# repair put on a chain are followed like wires
proc next_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[next_loads [$out getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    return $found
}
set on_chain {}
foreach {chain port} {24 clk 25 reg_clk} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set order {}
    set end "nothing"
    while {$net ne "NULL"} {
        set loads [next_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        if {[llength $flops] > 1} { set end "a fan-out to [llength $flops] scan inputs"; break }
        if {![llength $flops]} {
            set ports [lmap load [lsearch -all -inline -index 0 $loads port] { lindex $load 1 }]
            # A last flop that is also a register of an output port reaches
            # that port too, so the chain's own scan output is looked for first.
            set end [expr {"scan_out\[$chain\]" in $ports ? "scan_out\[$chain\]" : [lindex [concat $ports nothing] 0]}]
            break
        }
        set inst [lindex $flops 0 1]
        if {[dict exists $on_chain [$inst getName]]} { set end "a loop"; break }
        dict set on_chain [$inst getName] $chain
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    verdict chain_$chain [expr {$end eq "scan_out\[$chain\]" && [llength $order]}] \
        "scan_in\[$chain\] through [llength $order] flops to $end"

    set foreign {}
    foreach inst $order {
        if {[clock_port [[$inst findITerm CLK] getNet]] ne $port} { lappend foreign [$inst getName] }
    }
    verdict domain_$chain [expr {![llength $foreign]}] "[llength $foreign] flops not on $port [lrange $foreign 0 4]"

    # A synchronizer's first stage must be followed by its own second stage.
    set misplaced {}
    for {set index 0} {$index < [llength $order]} {incr index} {
        set name [[lindex $order $index] getName]
        if {![regexp {^(.*)\.stage1\$} $name -> prefix]} continue
        set next [lindex $order [expr {$index + 1}]]
        if {$next eq "" || ![string match "$prefix.stage2\$*" [$next getName]]} { lappend misplaced $name }
    }
    verdict synchronizers_$chain [expr {![llength $misplaced]}] \
        "[llength $misplaced] first stages not followed by their second [lrange $misplaced 0 4]"
}
verdict all_stitched [expr {[dict size $on_chain] == [llength $scan_flops]}] \
    "[dict size $on_chain] of [llength $scan_flops] scan flops on chains 24 and 25"

if {$failures} {
    puts "check_scan: $failures failed"
    exit 1
}
puts "check_scan: all passed"
