# Release 1.3: threshold swaps on a routed, filled level (SWAP_LEVEL)
if {$::env(SWAP_LEVEL) eq "top"} {
    source flow/top/setup.tcl
} else {
    source flow/channel/setup.tcl
}
source flow/lowleak/swap.tcl
set out $::env(SWAP_RESULTS)
set reports $out/reports
file mkdir $reports

read_db $::env(SWAP_START)
set_dont_use [lmap cell $dont_use_cells { string map {SDF SDFL} $cell }]
set ::clock_tree_built 1
if {$::env(SWAP_LEVEL) eq "top"} {
    # The top is timed in sign-off's functional mode, with scan_en and
    # test_mode held at 0. The flow's mode leaves them free, and the
    # partition's timing view then times scan_en into every partition at
    # one cycle (-110 ps at u_channel5), a path that no sign-off mode has,
    # and which would hide every other change of the worst slack.
    set ::SIGNOFF_MODE func
    read_sdc $constraints
    set_propagated_clock [all_clocks]
} else {
    read_sdc constraints/$design.sdc
}

# Sign-off's extraction of the start, which the swap leaves valid: no wire
# moves and the twins' pins are those of the cells they replace.
read_spef $::env(SWAP_SPEF)
if {$::env(SWAP_LEVEL) eq "top"} { read_sdc $constraints }

set classes [classify_cells]
write_cell_table $reports/cells_before.tsv $classes
report_near_critical $reports/swap_before.txt

# Port paths
# Cells on a path from or to a port keep their flavour. Their paths are
# judged by the level above or by flat timing, which reads the top's ADC
# inputs 3.2 ps worse than sign-off, so the cells that drive into a swapped
# cell may cost such a path PORT_LOSS ps at most. SWAP_BLOCK_PINS=1 counts
# the partitions' pins at the top as ports too; by default the top times
# the paths through them against the swapped partition's own views, as
# sign-off does, and holds them to the guard.
set block_pins [expr {[info exists ::env(SWAP_BLOCK_PINS)] && $::env(SWAP_BLOCK_PINS) eq "1"}]
set port_paths [port_path_cells $classes $block_pins]
set port_start [port_start_slack $port_paths]
puts "port paths: [dict size $port_paths] cells"

set guard $::env(SWAP_GUARD_PS)
set port_loss $::env(SWAP_PORT_LOSS_PS)
set allowed $::env(SWAP_CLASSES)
set slew_limit $::env(SWAP_SLEW_PS)
set port_guard [expr {[info exists ::env(SWAP_PORT_GUARD_PS)] ? $::env(SWAP_PORT_GUARD_PS) : ""}]
if {$port_guard ne ""} { puts "port paths: their cells may be swapped, down to $port_guard ps" }
set twins [read_twins $::env(SWAP_TWINS)]
# cells that flat timing needs at their old flavour (flow/lowleak/flat_keep.tcl)
if {[info exists ::env(SWAP_KEEP)] && $::env(SWAP_KEEP) ne ""} {
    puts "kept cells: [read_keep $::env(SWAP_KEEP)] from $::env(SWAP_KEEP)"
}
set log [open $reports/swaps.txt w]
foreach {from to} {SL L L R} {
    swap_step $from $to $classes $allowed $twins $guard $port_paths $port_start $port_loss $slew_limit $log $port_guard
}
close $log

# pairs used and each swapped cell's first and last flavour
set swapped {}
set pairs {}
set stream [open $reports/swaps.txt]
while {[gets $stream line] >= 0} {
    lassign $line name old new
    dict set pairs "$old $new" 1
    if {[dict exists $swapped $name]} {
        dict set swapped $name [list [lindex [dict get $swapped $name] 0] [flavor_of $new]]
    } else {
        dict set swapped $name [list [flavor_of $old] [flavor_of $new]]
    }
}
close $stream
set stream [open $reports/swap_pairs.txt w]
puts $stream [join [lsort [dict keys $pairs]] \n]
close $stream
puts "swapped cells: [dict size $swapped], pairs used: [dict size $pairs]"

follow_fillers $swapped

# Checks
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/swap_electrical.txt
if {[file size $reports/swap_electrical.txt] > 0} {
    puts [exec head -20 $reports/swap_electrical.txt]
    error "vt_swap: electrical violations after the swap ($reports/swap_electrical.txt)"
}

write_cell_table $reports/cells_after.tsv $classes
report_near_critical $reports/swap_after.txt
puts [exec head -3 $reports/swap_before.txt]
puts [exec head -3 $reports/swap_after.txt]

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
