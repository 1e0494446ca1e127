# Scan stitch by location: four chains, scan_in[k] to scan_out[k]
source flow/channel/setup.tcl
open_stage 5_global_place

set block [ord::get_db_block]
set chains 4

# Flops are cut into four groups of equal count by x. Each chain climbs the
# west half of its group and comes back down the east half in rows of
# 5.4 um, so both of its ends are near the south edge.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]
set band 5.4
for {set chain 0} {$chain < $chains} {incr chain} {
    set group [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $group] / 2}]
    set climb {}
    set descend {}
    foreach flop [lrange $group 0 [expr {$half - 1}]] {
        lassign $flop inst x y
        set row [expr {int($y / $band)}]
        lappend climb [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    foreach flop [lrange $group $half end] {
        lassign $flop inst x y
        set row [expr {int($y / $band)}]
        lappend descend [list $inst [expr {$row % 2 ? $x : -$x}] $row]
    }
    set order [concat \
        [lsort -integer -increasing -index 2 [lsort -real -index 1 $climb]] \
        [lsort -integer -decreasing -index 2 [lsort -real -index 1 $descend]]]

    # scan_in, through every flop, to the buffer that drives scan_out
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach flop $order {
        set inst [lindex $flop 0]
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
    puts "scan stitch: chain $chain holds [llength $order] flops"
}
remove_idle_ties

save_stage 6_scan_stitch
