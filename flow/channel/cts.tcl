# Clock tree laid out from the floorplan, and repair on the propagated clock
source flow/channel/setup.tcl
open_stage 7_place
clock_wire_rc
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# floorplan figures
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_top [expr {[$core yMax] / $micron}]
set middle_x [expr {($core_left + $core_right) / 2}]
set clock_port [$block findBTerm clk]
set clock_root [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $micron}]

# regions
# The core is cut into two columns and four rows of regions about 53 um
# square, each with a tree of its own below the trunk.
set columns {west east}
set rows 4
set region_width [expr {($core_right - $core_left) / 2}]
set region_height [expr {($core_top - $core_bottom) / $rows}]
proc region_of {inst} {
    global micron core_left core_bottom region_width region_height rows
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
    set column [expr {$x < $core_left + $region_width ? "west" : "east"}]
    set row [expr {min($rows - 1, max(0, int(($y - $core_bottom) / $region_height)))}]
    return ${column}$row
}
proc region_middle {region} {
    global core_left core_bottom region_width region_height
    regexp {^(west|east)(\d)$} $region -> column row
    set x [expr {$core_left + ($column eq "west" ? 0.5 : 1.5) * $region_width}]
    set y [expr {$core_bottom + ($row + 0.5) * $region_height}]
    return [list $x $y]
}

proc input_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}
proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# Place a cell with its middle at x y (um); the legalizer finds its site.
proc put {inst x y} {
    global micron
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $micron - [$master getWidth] / 2)}] \
        [expr {round($y * $micron - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
proc centroid {iterms} {
    global micron
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x / $micron}]
        set sy [expr {$sy + $y / $micron}]
    }
    set count [llength $iterms]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}
proc new_clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}
proc new_cell {master_name name} {
    global block db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "cts: no cell $master_name" }
    return [odb::dbInst_create $block $master $name]
}

# Sinks in groups of at most SIZE, each within REACH um of its first
# member. Groups are seeded from the sink farthest from the point TOWARD,
# so that the last and smallest groups lie nearest their driver.
proc clusters {iterms size reach toward} {
    lassign $toward tx ty
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / $::micron}]
        set y [expr {$y / $::micron}]
        lappend points [list $iterm $x $y [expr {abs($x - $tx) + abs($y - $ty)}]]
    }
    set points [lsort -real -decreasing -index 3 $points]
    set groups {}
    while {[llength $points]} {
        lassign [lindex $points 0] seed sx sy
        set near {}
        foreach point $points {
            lassign $point iterm x y
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$distance <= $reach} { lappend near [list $iterm $distance] }
        }
        set members [lmap entry [lrange [lsort -real -index 1 $near] 0 [expr {$size - 1}]] { lindex $entry 0 }]
        lappend groups $members
        set points [lmap point $points {
            if {[lindex $point 0] in $members} continue
            set point
        }]
    }
    return $groups
}

# Give each group of sinks a gate of its own, a copy of GATE where the
# gate is taken, and return the gates.
proc split_gate {gate groups} {
    global gate_cell db
    set copies {}
    set index 0
    foreach members $groups {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [new_cell $gate_cell "[$gate getName]_copy$index"]
            foreach pin {ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
            set net [new_clock_net "[$gate getName]_copy${index}_gclk"]
            [$copy findITerm GCLK] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
        }
        $copy swapMaster [$db findMaster $gate_cell]
        put $copy {*}[centroid $members]
        lappend copies $copy
        incr index
    }
    return $copies
}

# clock gates
# Every gate drives its flops without a buffer, level with the leaf
# buffers of the plain flops. A gate is grown from ICGx1 to ICGx4 and
# copied until each copy drives at most eight flops within 12 um, or four
# nested gates. A copy in front of nested gates, and an SRAM's gate with
# the buffer beside the SRAM, take two levels. These early sinks hang on
# the taps, level with the mid buffers.
set gate_cell ICGx4_ASAP7_75t_SL
set gates {}
foreach iterm [input_sinks $clock_root] {
    if {[is_gate [$iterm getInst]]} { lappend gates [$iterm getInst] }
}
set region_sinks {}
set early_sinks {}
set sram_nets {}
foreach gate $gates {
    set sinks [input_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
        split_gate $gate [list $sinks]
        lappend sram_nets [[$gate findITerm GCLK] getNet]
        set early [list $gate]
        set copies {}
    } else {
        set flops {}
        set nested {}
        foreach iterm $sinks {
            set inst [$iterm getInst]
            if {![is_gate $inst]} {
                lappend flops $iterm
                continue
            }
            set inner [split_gate $inst [clusters [input_sinks [[$inst findITerm GCLK] getNet]] 8 12 [centroid [list [$inst findITerm CLK]]]]]
            lappend nested {*}[lmap copy $inner { $copy findITerm CLK }]
        }
        set middle [region_middle [region_of $gate]]
        set flop_groups [clusters $flops 8 12 $middle]
        set copies [split_gate $gate [concat $flop_groups [clusters $nested 4 12 $middle]]]
        set early [lrange $copies [llength $flop_groups] end]
        set copies [lrange $copies 0 [expr {[llength $flop_groups] - 1}]]
    }
    foreach copy $copies {
        set clock_pin [$copy findITerm CLK]
        $clock_pin disconnect
        dict lappend region_sinks [region_of $copy] $clock_pin
    }
    foreach copy $early {
        set clock_pin [$copy findITerm CLK]
        $clock_pin disconnect
        dict lappend early_sinks [region_of $copy] $clock_pin
    }
}
foreach iterm [input_sinks $clock_root] {
    dict lappend region_sinks [region_of [$iterm getInst]] $iterm
}

# Drive each group of SINKS from a new buffer of CELL at its centre and
# return the buffers' inputs.
proc drive_groups {sinks size reach toward cell prefix} {
    set inputs {}
    foreach members [clusters $sinks $size $reach $toward] {
        dict incr ::group_count $prefix
        set index [dict get $::group_count $prefix]
        set buffer [new_cell $cell ${prefix}_$index]
        put $buffer {*}[centroid $members]
        set net [new_clock_net ${prefix}_${index}_out]
        [$buffer findITerm Y] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

# local levels
# In each region the plain flops get leaf buffers, at most 20 within
# 15 um, which stand level with the gates. Mid buffers take up to twelve
# of these leaf cells within 30 um, and taps up to six mids or early
# sinks.
set leaf_cell BUFx12f_ASAP7_75t_L
set mid_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx16f_ASAP7_75t_SL
set taps {}
foreach region [lsort -unique [concat [dict keys $region_sinks] [dict keys $early_sinks]]] {
    set flops {}
    set leaves {}
    if {[dict exists $region_sinks $region]} {
        foreach iterm [dict get $region_sinks $region] {
            if {[is_gate [$iterm getInst]]} { lappend leaves $iterm } else { lappend flops $iterm }
        }
    }
    set middle [region_middle $region]
    regexp {(\d)$} $region -> row
    set half_middle [list $middle_x [expr {$core_bottom + ($row < 2 ? 1 : 3) * $region_height}]]
    lappend leaves {*}[drive_groups $flops 20 15 $middle $leaf_cell clk_leaf_$region]
    set mids [drive_groups $leaves 12 30 $middle $mid_cell clk_mid_$region]
    if {[dict exists $early_sinks $region]} { lappend mids {*}[dict get $early_sinks $region] }
    dict set taps $region [drive_groups $mids 6 60 $half_middle $tap_cell clk_trunk_tap_$region]
}

# SRAM clocks
# A buffer beside each SRAM's clock pin takes its 25 fF off the gate.
foreach net $sram_nets {
    foreach input [drive_groups [input_sinks $net] 1 0 {0 0} $leaf_cell clk_sram] { $input connect $net }
}

# trunk
# From the pin the spine runs up M5 to the middle of the core, with a
# relay 60 um up. There one repeater goes on to each half, where one
# buffer for each column drives the taps of its two regions. The south's
# column buffers stand at the middle of their half, the north's 49 um
# above the repeaters, 8 um short of the middle of theirs, so no run of
# the trunk is longer than about 60 um. A single 74 um run to the north's
# column buffers reached 44 ps at SS, set by the wire's own RC, and
# neither a stronger driver nor a wider wire brought it down. The relay
# stands ahead of the split, so both halves pass the same stages and a
# path from one half to the other shares as much of the tree as before.
# Halfway up the spine it would share a rail with the south's column
# buffers, so it stands higher, where its run to the two repeaters is the
# shorter one. Each tap is pulled about a third of the way toward its
# column buffer, which moves wire from the column nets, the longest of the
# tree, to the tap nets, which have room under the limit.
set trunk_cell BUFx16f_ASAP7_75t_SL
set column_cell BUFx24_ASAP7_75t_SL
set relay_reach 60.0
set spine_reach 100.0
set north_reach 49.0
set tap_pull 0.35
set pin_buffer [new_cell $trunk_cell clk_trunk_pin]
put $pin_buffer $pin_x [expr {$core_bottom + 1.0}]
foreach iterm [$clock_root getITerms] { $iterm disconnect }
[$pin_buffer findITerm A] connect $clock_root
set spine [new_clock_net clk_trunk_spine]
[$pin_buffer findITerm Y] connect $spine
set relay [new_cell $trunk_cell clk_trunk_relay]
put $relay $middle_x [expr {$core_bottom + $relay_reach}]
[$relay findITerm A] connect $spine
set spine [new_clock_net clk_trunk_relay_out]
[$relay findITerm Y] connect $spine
foreach half {south north} rows_of_half {{0 1} {2 3}} {
    set repeater [new_cell $trunk_cell clk_trunk_spine_$half]
    put $repeater $middle_x [expr {$core_bottom + $spine_reach}]
    [$repeater findITerm A] connect $spine
    set half_net [new_clock_net clk_trunk_spine_${half}_out]
    [$repeater findITerm Y] connect $half_net
    foreach column $columns {
        set inputs {}
        foreach row $rows_of_half {
            if {[dict exists $taps $column$row]} { lappend inputs {*}[dict get $taps $column$row] }
        }
        if {![llength $inputs]} continue
        set buffer [new_cell $column_cell clk_trunk_${half}_$column]
        set column_x $middle_x
        set column_y [expr {$half eq "south" ? $core_bottom + $region_height : $core_bottom + $spine_reach + $north_reach}]
        # The two column buffers of a half stand ten rows apart: side by
        # side on one pair of rails they drew 0.63% of static drop there,
        # over the partition's 0.5%.
        set column_y [expr {$column_y + ($column eq "west" ? -1.35 : 1.35)}]
        put $buffer $column_x $column_y
        foreach iterm $inputs {
            set tap [$iterm getInst]
            lassign [centroid [list $iterm]] x y
            put $tap [expr {$x + $tap_pull * ($column_x - $x)}] [expr {$y + $tap_pull * ($column_y - $y)}]
        }
        [$buffer findITerm A] connect $half_net
        set net [new_clock_net clk_trunk_${half}_${column}_out]
        [$buffer findITerm Y] connect $net
        foreach iterm $inputs { $iterm connect $net }
    }
}
detailed_placement
set_propagated_clock [all_clocks]

# Trunk nets keep three times the least spacing to their neighbours on M5
# and M6, which takes about a third off their capacitance.
create_ndr -name clock_trunk -spacing {M5 *3 M6 *3}
foreach net [$block getNets] {
    if {[string match clk_trunk_* [$net getName]]} { assign_ndr -ndr clock_trunk -net [$net getName] }
}

# balance
# Level by level from the trunk down, a cell that comes out early against
# nine in ten of its level takes its LVT or RVT twin, the first that keeps
# it within a picosecond of that mark and its loads' slew within 36 ps.
# That leaves 6 ps to routing under the 42 ps we aim at. With 40 ps here a
# mid net slowed to its LVT twin read 41.9 ps in sign-off. The twins share
# the footprint, so nothing moves.
proc output_arrival {inst} {
    get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] arrival_max_rise
}
proc load_slew {inst} {
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}
proc even_out {insts} {
    global db
    set arrivals [lsort -real [lmap inst $insts { output_arrival $inst }]]
    set mark [lindex $arrivals [expr {int(0.9 * ([llength $arrivals] - 1))}]]
    foreach inst $insts {
        set original [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$original getName] -> stem flavor]} continue
        foreach twin [expr {$flavor eq "SL" ? {L R} : {R}}] {
            if {[output_arrival $inst] >= $mark - 1.0} break
            set before [$inst getMaster]
            $inst swapMaster [$db findMaster $stem$twin]
            if {[output_arrival $inst] > $mark + 1.0 || [load_slew $inst] > 36.0} {
                $inst swapMaster $before
                break
            }
        }
    }
}
proc drives_flops {inst} {
    foreach iterm [input_sinks [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [string match clk_sram* [[$iterm getInst] getName]]} {
            return 0
        }
    }
    return 1
}
estimate_parasitics -placement
set levels [dict create columns {} taps {} mids {} leaves {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_trunk_(south|north)_} $name]} {
        dict lappend levels columns $inst
    } elseif {[string match clk_trunk_tap_* $name]} {
        dict lappend levels taps $inst
    } elseif {[string match clk_mid_* $name]} {
        dict lappend levels mids $inst
    } elseif {[string match clk_leaf_* $name] || [string match clk_sram* $name]} {
        dict lappend levels leaves $inst
    } elseif {[is_gate $inst]} {
        dict lappend levels [expr {[drives_flops $inst] ? "leaves" : "mids"}] $inst
    }
}
dict for {level insts} $levels { even_out $insts }

# constraints again
# Port budgets count from the mean clock arrival of the registers, which
# the tree has just set.
set ::clock_tree_built 1
keep_trunk_layers
refresh_constraints {estimate_parasitics -placement}

# repair
repair_design
repair_timing -setup -setup_margin 10
repair_hold 5
limit_slvt 0.28 50
detailed_placement
check_placement -verbose

save_stage 8_cts

# reports
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/8_cts_slack.txt
report_tns >> $reports/8_cts_slack.txt
report_worst_slack -min >> $reports/8_cts_slack.txt
report_clock_skew > $reports/8_cts_skew.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/8_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/8_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_cts_electrical.txt
report_vt $reports/8_cts_vt.txt
report_clock_arrival $reports/8_cts_arrival.txt
