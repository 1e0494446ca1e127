# Scan stitch by location: chain 24 through the strip's clk flops, chain 25 through its reg_clk flops

source flow/top/setup.tcl
open_stage 6_global_place

set block [ord::get_db_block]

set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan stitch: [$inst getName] is clocked by '$port', neither clk nor reg_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Order along the strip
# The scan ports are on the west edge, so each chain runs east through the
# south half of its flops and comes back west through the north half. The
# first stage of a synchronizer is put right before its own second stage,
# so its output reaches no other flop and no chain ends on it.
proc strip_order {flops} {
    set by_y [lsort -real -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    concat [lsort -real -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]] \
        [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
}

proc pair_synchronizers {order} {
    set first_stages {}
    set rest {}
    foreach flop $order {
        set name [[lindex $flop 0] getName]
        if {[regexp {^(.*)\.stage1\$} $name -> prefix]} {
            dict set first_stages $prefix [lindex $flop 0]
        } else {
            lappend rest [lindex $flop 0]
        }
    }
    set result {}
    foreach inst $rest {
        if {[regexp {^(.*)\.stage2\$} [$inst getName] -> prefix] && [dict exists $first_stages $prefix]} {
            lappend result [dict get $first_stages $prefix]
            dict unset first_stages $prefix
        }
        lappend result $inst
    }
    if {[dict size $first_stages]} {
        error "scan stitch: synchronizer first stages without their second stage: [dict keys $first_stages]"
    }
    return $result
}

# scan_in, through every flop, to the buffer that drives scan_out
foreach {chain port} {24 clk 25 reg_clk} {
    set order [pair_synchronizers [strip_order [dict get $domains $port]]]
    if {![llength $order]} { error "scan stitch: no $port flop for chain $chain" }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $order {
        set data [$inst findITerm SI]
        $data disconnect
        $data connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }

    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver "NULL"
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] has no buffer to take the chain's end"
    }
    set buffer_input [$driver findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
    puts "scan stitch: chain $chain on $port holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

remove_idle_ties

save_stage 7_scan_stitch
