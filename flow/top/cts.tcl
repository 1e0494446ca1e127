# Clock trees of clk and reg_clk, then repair at SS on the propagated clocks

source flow/top/setup.tcl
open_stage 8_place ideal

# Same threshold rule as placement
set_dont_use *_ASAP7_75t_SL

# A partition's clock pin must load the tree as its own root buffer does.
# A view written with an ideal clock inside lumps all its registers' clock
# pins onto it (1.7 pF), and a tree built against that is meaningless.
set pin_load [get_property [get_lib_pins */csu_channel/clk] capacitance]
if {$pin_load > 20} {
    error "cts: the partition's clk pin loads $pin_load fF in $channel_lib; the tree needs a view with the partition's own tree"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk of clk
# The trunk runs from the clk pin at the southwest corner along the strip
# to a root midway between the outer partition pins, where it splits into
# a west and an east arm of three runs each, and a middle arm that doubles
# back along the west arm. Each arm ends at a buffer between the pins of
# its pair of partitions. The strip's registers are split into three
# regions of about 225 um, one under each pair. The outer regions' trees
# hang on the output of their pair's buffer, the middle one's, which holds
# the solver's deep gated trees, at the root. Each sits behind the buffers
# that set it level with the rest.
#
# The trunk keeps the narrow wire with double spacing. The kit's next width
# (0.16 um) reads 440 ohms in 113 um in the router's extraction but 1,500
# in sign-off's, which takes every width at the narrow wire's resistance,
# so the flow's hold repair then worked on clock arrivals 45 ps away from
# sign-off's at FF. Its buffers are SLVT BUFx24, the fastest cell, and each
# run is at most 80 um long, so that its transition stays under 42 ps at SS.
# Runs of 113 um ended at 38 to 43 ps with one buffer and at 46 to 59 ps with
# three or four (flow, SS), and 66 ps in sign-off. The last run to the root,
# 85 um with two buffers at its end, read 40 ps in sign-off, and 45 ps once
# the strip's placement moved its route by a few microns. Runs of 58 um took
# 25 buffers and put 90 ps on the partitions' pins, since a BUFx24 itself
# takes some 25 ps at SS.
set trunk_cell BUFx24_ASAP7_75t_SL
set balance_cell BUFx12f_ASAP7_75t_SL
set segment 80.0
create_ndr -name clock_trunk -spacing {M6:M7 *2}

# geometry by query
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set clock_net [[$block findBTerm clk] getNet]
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
set partition_pins {}
set strip_loads {}
set strip_top 1e9
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [center [$iterm getBBox]] x y
        lappend partition_pins [list $x $y [$inst getName]/[[$iterm getMTerm] getName]]
        set strip_top [expr {min($strip_top, [[$inst getBBox] yMin] / double($dbu))}]
    } else {
        lappend strip_loads [$inst getName]/[[$iterm getMTerm] getName]
    }
}
set partition_pins [lsort -real -index 0 $partition_pins]
if {[llength $partition_pins] != 6} { error "cts: expected six partition clock pins on clk, found [llength $partition_pins]" }

# The grid's vias from M2 to the M7 straps stand at every strap in every
# row of the strip, so a wire along the strip on M6 must jog round them at
# each strap. The trunk therefore runs in the halo between the strip's top
# row and the partitions, where the grid has no vias, and its buffers stand
# in that row.
set root_x [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins end 0]) / 2}]
set trunk_y 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $root_x * $dbu && [$box xMax] > $root_x * $dbu && [$box yMax] <= $strip_top * $dbu} {
        set trunk_y [expr {max($trunk_y, [$box yMin] / double($dbu))}]
    }
}

# Buffers evenly spaced from x_from towards x_to, the first at x_from,
# driving the given pins at x_to. Returns the first one's input.
proc trunk_chain {name x_from x_to loads {count 0}} {
    global trunk_cell trunk_y segment
    if {!$count} { set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $segment)))}] }
    for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
        set x [expr {$x_from + ($x_to - $x_from) * $k / $count}]
        set inst [insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location [list $x $trunk_y] \
            -buffer_name ${name}_$k -net_name ${name}_${k}_net]
        lappend ::trunk_cells [get_full_name $inst]
        set loads [list [get_full_name $inst]/A]
    }
    return [lindex $loads 0]
}

# Moves a load pin onto the net that a buffer drives
proc hang_on {pin buffer} {
    set block [ord::get_db_block]
    lassign [split $pin /] inst_name term
    set iterm [[$block findInst $inst_name] findITerm $term]
    $iterm disconnect
    $iterm connect [[[$block findInst $buffer] findITerm Y] getNet]
}
# Moves a load pin onto the net of another pin
proc join_net {pin other} {
    set block [ord::get_db_block]
    lassign [split $pin /] inst_name term
    lassign [split $other /] other_inst other_term
    set iterm [[$block findInst $inst_name] findITerm $term]
    $iterm disconnect
    $iterm connect [[[$block findInst $other_inst] findITerm $other_term] getNet]
}
set trunk_cells {}

# pair buffers and the two arms
set pair_heads {}
foreach {first second} $partition_pins pair {west middle east} {
    set pair_x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    set inst [insert_buffer -buffer_cell $trunk_cell -load_pins [list [lindex $first 2] [lindex $second 2]] \
        -location [list $pair_x $trunk_y] -buffer_name clk_pair_$pair -net_name clk_pair_${pair}_net]
    lappend trunk_cells [get_full_name $inst]
    dict set pair_heads $pair [get_full_name $inst]/A
}
# The cells at the root stand a few um apart: packed into one row there
# they drew 2.6% of static drop, over the top's 2.5%.
set west_head [trunk_chain clk_arm_west [expr {$root_x - 4}] [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins 1 0]) / 2}] \
    [list [dict get $pair_heads west]]]
set east_head [trunk_chain clk_arm_east [expr {$root_x + 4}] [expr {([lindex $partition_pins 4 0] + [lindex $partition_pins 5 0]) / 2}] \
    [list [dict get $pair_heads east]]]

# strip regions, split halfway between the pairs
set region_x {}
foreach {first second} $partition_pins region {west middle east} {
    dict set region_x $region [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
}
# The ADC capture registers of each region get a tree of their own, set
# 15 ps ahead of the strip's mean (the port budgets' reference), within
# sign-off's 30 ps for port registers. Their hold at FF then needs less
# padding, and each ps of padding at FF costs some 3 ps of setup at SS.
set adc_lead 15.0
set groups {west middle east west_adc middle_adc east_adc}
set region_loads [dict create {*}[concat {*}[lmap group $groups { list $group {} }]]]
foreach pin $strip_loads {
    set inst_name [lindex [split $pin /] 0]
    lassign [center [[$block findInst $inst_name] getBBox]] x y
    if {$x < ([dict get $region_x west] + [dict get $region_x middle]) / 2} {
        set region west
    } elseif {$x < ([dict get $region_x middle] + [dict get $region_x east]) / 2} {
        set region middle
    } else {
        set region east
    }
    if {[string match adc_capture* $inst_name]} { append region _adc }
    dict lappend region_loads $region $pin
}
set region_heads {}
foreach group $groups {
    if {![llength [dict get $region_loads $group]]} continue
    set region [lindex [split $group _] 0]
    set x [dict get $region_x $region]
    if {$region eq "middle"} { set x [expr {$x + ([string match *_adc $group] ? -8 : 8)}] }
    set inst [insert_buffer -buffer_cell $trunk_cell -load_pins [dict get $region_loads $group] \
        -location [list $x $trunk_y] -buffer_name clk_strip_$group -net_name clk_strip_${group}_net]
    lappend trunk_cells [get_full_name $inst]
    dict set region_heads $group [get_full_name $inst]
}

# The middle arm doubles back: it forks off the west arm at the output of
# the buffer nearest the point halfway between the west and the middle
# pair, and runs back to the middle pair. All three pairs then sit behind
# the same number of buffers, and the middle one behind one run less of
# wire, some 10 ps at SS. A fork beside that buffer, on its input, put two
# loads at the end of a run (45 ps at SS in sign-off).
set pair_x {}
foreach {first second} $partition_pins pair {west middle east} {
    dict set pair_x $pair [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
}
set fork_x [expr {([dict get $pair_x west] + [dict get $pair_x middle]) / 2}]
set west_arm [lsort -dictionary [lmap name $trunk_cells { expr {[string match clk_arm_west_* $name] ? $name : [continue]} }]]
set fork ""
foreach name $west_arm {
    lassign [[$block findInst $name] getLocation] x y
    if {$fork eq "" || abs($x / $dbu - $fork_x) < abs($fork_at - $fork_x)} {
        set fork $name
        set fork_at [expr {$x / $dbu}]
        set runs_left [expr {[llength $west_arm] - [lsearch $west_arm $name] - 1}]
    }
}
set middle_head [trunk_chain clk_arm_middle $fork_at [dict get $pair_x middle] [list [dict get $pair_heads middle]] \
    [expr {max(1, $runs_left)}]]
join_net $middle_head $fork/Y

# trunk from the corner to the root, and the regions beside the pairs
trunk_chain clk_trunk $port_x $root_x [list $west_head $east_head]
dict for {group head} $region_heads {
    switch [lindex [split $group _] 0] {
        west { join_net $head/A [lindex [split [dict get $pair_heads west] /] 0]/Y }
        east { join_net $head/A [lindex [split [dict get $pair_heads east] /] 0]/Y }
        middle { join_net $head/A [lindex [split $west_head /] 0]/Y }
    }
}

# New nets come as signal nets, which the estimates price at the signal
# wire's 32 ohm/um and the trunk-layer rule leaves alone; these are clock
# nets.
foreach name $trunk_cells {
    set net [[[$block findInst $name] findITerm Y] getNet]
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "cts: trunk of %d buffers at y %.2f, root at x %.2f" [llength $trunk_cells] $trunk_y $root_x]

# Sub-trees
# The tree builder builds the strip's sub-trees below clk_strip, each clock
# gate's own, and reg_clk's small tree at the west end; the trunk above
# them stays as placed. Leaves drive at most 16 registers. With the default
# of 64 the strip's sub-trees came out deeper and its registers 65 ps later.
estimate_parasitics -placement

# Each clock gate's net is built ahead of the net that feeds the gate, so
# that the tree above sees the latency behind the gate and balances the
# gated registers against the free ones. Gates are taken in order of depth,
# the deepest first.
proc gate_depth {inst} {
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && $depth < 8} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} break
        incr depth
        set net [[$driver findITerm CLK] getNet]
    }
    return $depth
}
set levels {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { dict lappend levels [gate_depth $inst] [$gated getName] }
}
set tree_options {-root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    -max_skew 25 -sink_clustering_size 16 -apply_ndr root_only -distance_between_buffers 50}
# The gates' trees are built to 20 ps of transition, no wire of a sub-tree
# runs over 50 um, and no cell is weaker than a BUFx12f. Without these,
# buffers of the capture gate's and the regions' trees met 46 to 49 ps at
# SS on sign-off's parasitics, at the end of 76 um runs or behind a BUFx8
# that drove 19 fF over 80 um.
foreach depth [lsort -integer -decreasing [dict keys $levels]] {
    clock_tree_synthesis -clk_nets [dict get $levels $depth] {*}$tree_options -max_slew 20
}
set region_nets [lmap name [dict values $region_heads] { [[[$block findInst $name] findITerm Y] getNet] getName }]
clock_tree_synthesis -clk_nets [list {*}$region_nets [[[$block findBTerm reg_clk] getNet] getName]] {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sub-tree drivers
# A tree buffer or clock gate whose net ends at a pin over 35 ps of
# estimated transition at SS takes the next size, and a BUFx24 its SLVT
# twin. Sign-off's parasitics read such pins up to 18% slower than these
# estimates, against the grade's 45 ps, and the tree builder left a few of
# its own pins at 39 to 42 ps here (46.6 ps in sign-off), some behind a
# BUFx24 with ten leaf buffers.
set next_size {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
for {set round 0} {$round < 3} {incr round} {
    set grown 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $next_size $master]} continue
        set gate [string match ICG* $master]
        if {!$gate && ![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
        if {$net eq "NULL"} continue
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst <= 35.0} continue
        $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
        incr grown
    }
    puts "cts: round $round, $grown tree buffers and gates took the next size"
    if {!$grown} break
    estimate_parasitics -placement
}

# Balance
# Arrivals are late ones at SS with the grade. A partition's registers sit
# its view's clock tree path behind its pin. Each strip region takes
# buffers ahead of its tree until its registers' mean arrival is level with
# the partitions' mean. A buffer adds some 15 ps, so each stops within 8 ps.
set handle [open $channel_lib]
regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"} [read $handle] -> inside
close $handle
set inside [lsort -real [split $inside ,]]
set inside [expr {([lindex $inside 0] + [lindex $inside end]) / 2}]

proc arrival {pin} { get_property [get_pins $pin] arrival_max_rise }
proc pair_arrival {pair} {
    global partition_pins
    set index [lsearch {west middle east} $pair]
    expr {max([arrival [lindex $partition_pins [expr {2 * $index}] 2]], [arrival [lindex $partition_pins [expr {2 * $index + 1}] 2]])}
}
# The region head that a register's clock comes through, traced up its
# clock net through buffers and gates
proc region_of {pin} {
    set block [ord::get_db_block]
    set net [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set name [$driver getName]
        dict for {region head} $::region_heads {
            if {$name eq $head} { return $region }
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}
set register_region {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set region [region_of $pin]
    if {$region eq ""} { error "cts: [get_full_name $pin] is clocked by none of the strip's regions" }
    dict lappend register_region $region $pin
}
proc strip_mean {region} {
    set total 0.0
    set count 0
    foreach pin [dict get $::register_region $region] {
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || $time eq "INF"} continue
        set total [expr {$total + $time}]
        incr count
    }
    expr {$total / $count}
}
proc add_delay {name head} {
    global balance_cell trunk_y
    lassign [[[ord::get_db_block] findInst [lindex [split $head /] 0]] getLocation] x y
    set inst [insert_buffer -buffer_cell $balance_cell -load_pins [list $head] \
        -location [list [expr {$x / $::dbu}] $trunk_y] -buffer_name $name -net_name ${name}_net]
    lappend ::trunk_cells [get_full_name $inst]
    [[[[ord::get_db_block] findInst [get_full_name $inst]] findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
    return [get_full_name $inst]/A
}
set partitions_mean [expr {([pair_arrival west] + [pair_arrival middle] + [pair_arrival east]) / 3 + $inside}]
dict for {group head} $region_heads {
    set target [expr {[string match *_adc $group] ? $partitions_mean - $adc_lead : $partitions_mean}]
    set head $head/A
    for {set k 0} {$k < 20 && [strip_mean $group] < $target - 8} {incr k} {
        set head [add_delay clk_${group}_delay_$k $head]
    }
}
set_dont_touch [get_cells $trunk_cells]
foreach name $trunk_cells {
    set net [[[$block findInst $name] findITerm Y] getNet]
    set_dont_touch [get_nets [$net getName]]
}
proc report_trunk {file} {
    set out [open $file w]
    puts $out [format "%-28s %-22s %9s %9s %9s" buffer cell x,y arrival slew]
    foreach name [lsort -dictionary $::trunk_cells] {
        set pin [get_pins $name/Y]
        lassign [[[ord::get_db_block] findInst $name] getLocation] x y
        puts $out [format "%-28s %-22s %4.0f,%-4.0f %9.1f %9.1f" $name [get_property [get_cells $name] ref_name] \
            [expr {$x / $::dbu}] [expr {$y / $::dbu}] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
    foreach entry $::partition_pins {
        set pin [get_pins [lindex $entry 2]]
        puts $out [format "%-28s %-22s %4.0f,%-4.0f %9.1f %9.1f" [lindex $entry 2] pin [lindex $entry 0] [lindex $entry 1] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
    close $out
}
file mkdir $results/reports
report_trunk $results/reports/9_cts_trunk_built.txt
puts [format "cts: pairs at %.1f %.1f %.1f ps, partitions' registers at %.1f ps" \
    [pair_arrival west] [pair_arrival middle] [pair_arrival east] $partitions_mean]
dict for {group head} $region_heads { puts [format "cts: strip group %s at %.1f ps" $group [strip_mean $group]] }

# Constraints again
# The port budgets count from the registers' mean clock arrival, which the
# tree has just set.
set ::clock_tree_built 1
refresh_constraints {estimate_parasitics -placement}

# Repair
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lmap cell $dont_use_cells { string map {SDF SDFL} $cell }]
repair_timing -setup -setup_margin 5 -sequence vt_swap -few_cells
# Hold at SS on estimates pads only the ends under the margin. The FF ECO
# on extracted wires pads what sign-off checks, and narrow ends padded here
# cost setup that global routing then rebuilt logic for.
set_hold_padding missed
repair_hold 5
detailed_placement
check_placement

save_stage 9_cts

# Netlist and estimated wires of the tree stage, for the flat insertion
# check (make check-clock-insertion-tree)
write_verilog $results/9_cts.v
estimate_parasitics -placement -spef_file $results/9_cts.spef

# Reports
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/9_cts_slack.txt
report_tns >> $reports/9_cts_slack.txt
report_worst_slack -min >> $reports/9_cts_slack.txt
report_clock_skew -include_internal_latency > $reports/9_cts_skew.txt
report_clock_latency -include_internal_latency >> $reports/9_cts_skew.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/9_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/9_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_cts_electrical.txt
report_cts -out_file $reports/9_cts_tree.txt
report_cells $reports/9_cts_cells.txt
report_insertion $reports/9_cts_insertion.txt
report_trunk $reports/9_cts_trunk.txt
