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

# Clock regions
# The tree stage splits the strip's clk registers into a west, a middle and
# an east region, halfway between the pairs of partition clock pins, and
# gives each region's ADC capture registers a tree of their own. A gated
# register goes with the clock gate that sits on clk. A scan hop from one
# region into another rests its hold on the skew between two trees, which
# the flow's extraction and sign-off's read up to 7 ps apart at FF, and
# such hops took 3.4 hold buffers each on average against 0.6 within a
# region. So the chain keeps to one region at a time.
set clock_net [[$block findBTerm clk] getNet]
set pin_x {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}
set pin_x [lsort -real $pin_x]
if {[llength $pin_x] != 6} { error "scan stitch: expected six partition clock pins on clk, found [llength $pin_x]" }
set pair_x [lmap {first second} $pin_x { expr {($first + $second) / 2} }]
set west_bound [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]
set east_bound [expr {([lindex $pair_x 1] + [lindex $pair_x 2]) / 2}]

proc clock_region {inst} {
    global clock_net west_bound east_bound
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne $clock_net} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
            error "scan stitch: the clock of [$inst getName] comes through neither clk nor a clock gate"
        }
        set inst $driver
        set net [[$inst findITerm CLK] getNet]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set region [expr {$x < $west_bound ? "west" : ($x < $east_bound ? "middle" : "east")}]
    if {[string match adc_capture* [$inst getName]]} { append region _adc }
    return $region
}

# Order along the strip
# The scan ports are on the west edge, so each chain runs east through the
# south half of its flops and comes back west through the north half, a
# region at a time on clk. The first stage of a synchronizer is put right
# before its own second stage, so its output reaches no other flop and no
# chain ends on it.
proc serpentine {flops} {
    set by_y [lsort -real -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    list [lsort -real -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]] \
        [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
}

proc strip_order {flops {by_region 0}} {
    if {!$by_region} { return [concat {*}[serpentine $flops]] }
    set groups {west west_adc middle middle_adc east east_adc}
    set members [dict create {*}[concat {*}[lmap group $groups { list $group {} }]]]
    foreach flop $flops {
        dict lappend members [clock_region [lindex $flop 0]] $flop
    }
    set outward {}
    set back {}
    foreach group $groups {
        lassign [serpentine [dict get $members $group]] south north
        lappend outward {*}$south
        set back [concat $north $back]
    }
    concat $outward $back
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
    set order [pair_synchronizers [strip_order [dict get $domains $port] [expr {$port eq "clk"}]]]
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
