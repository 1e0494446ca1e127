# Placement guidance and the first global placement of the strip, before the chains are stitched

source flow/top/setup.tcl
open_stage 5_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set row_height 0.270

# Signals on M2 to M7, clock trunks on M6 and M7 only
set_routing_layers -signal M2-M7 -clock M6-M7

# Partitions and the strip under them
set centres {}
foreach k {0 1 2 3 4 5} {
    set box [[$block findInst u_channel$k] getBBox]
    lappend edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set strip_top [expr {double([[[$block findInst u_channel0] getBBox] yMin]) / $dbu - 1.08}]
set middle [expr {$die_width / 2}]

# Fences
# The registers that the RTL puts at a place for timing are fenced there,
# since the placer pulls them toward the far end of their hop. Each fence
# is sized for its registers at 30% density and holds nothing else, so it
# is kept small: the boundary copies take the top rows under their
# partition, the reset copies' first two stages rows in the middle of the
# strip, and the halfway registers and the relays rows at its bottom.
set members {}
set bus_widths {
    fit_valid_b 1 fit_offset_b 24 fit_rate_b 24 delta_valid_b 1 delta_offset_b 16 delta_rate_b 16
    cfg_req_b 1 cfg_write_b 1 cfg_addr_b 13 cfg_wdata_b 32 cfg_ack_b 1 cfg_rdata_b 32
    start_b 1 adc_capture 24 u_core_reset.spread_last 1
    fit_valid_mid 1 fit_offset_mid 24 fit_rate_mid 24 delta_valid_mid 1 delta_offset_mid 16
    delta_rate_mid 16 start_mid 1 u_core_reset.spread_first 1 u_core_reset.spread_second 1
}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^([\w.]+)\[(\d+)\]\$} $name -> bus bit] && [dict exists $bus_widths $bus]} {
        set k [expr {$bit / [dict get $bus_widths $bus]}]
        if {$k > 5} continue
        switch -glob $bus {
            *_mid         { set fence halfway$k }
            *spread_last  { set fence boundary$k }
            *spread_first { set fence reset_first$k }
            *spread_second { set fence reset_second$k }
            default       { set fence boundary$k }
        }
        dict lappend members $fence $inst
    } elseif {[regexp {^(relay|return)([12])_} $name -> kind relay]} {
        dict lappend members relay$relay $inst
    } elseif {[regexp {^(sync|active)_(half|east)\$} $name -> signal stage]} {
        dict lappend members sweep_$stage $inst
    }
}

# Fence sites: centre, width and where in the strip
set places {}
foreach k {0 1 2 3 4 5} {
    set centre [lindex $centres $k]
    dict set places boundary$k [list $centre [expr {[lindex $edges [expr {2 * $k + 1}]] - [lindex $edges [expr {2 * $k}]] - 2.0}] top]
    dict set places halfway$k [list [expr {($centre + $middle) / 2}] 24.0 bottom]
    dict set places reset_first$k [list [expr {$centre / 3}] 6.0 middle]
    dict set places reset_second$k [list [expr {2 * $centre / 3}] 6.0 middle]
}
dict set places relay1 [list [expr {([lindex $edges 3] + [lindex $edges 4]) / 2}] 24.0 bottom]
dict set places relay2 [list [expr {([lindex $edges 7] + [lindex $edges 8]) / 2}] 24.0 bottom]
dict set places sweep_half [list [expr {($middle + $die_width) / 2}] 8.0 bottom]
dict set places sweep_east [list [expr {$die_width - 8.0}] 8.0 east]

dict for {fence cells} $members {
    lassign [dict get $places $fence] centre width where
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set rows [expr {max(4, int(ceil($area / 0.3 / $width / $row_height)))}]
    set height [expr {$rows * $row_height}]
    switch $where {
        top    { set low [expr {floor(($strip_top - $height) / $row_height) * $row_height}] }
        middle { set low [expr {round(10.0 / $row_height) * $row_height}] }
        bottom { set low [expr {2 * $row_height}] }
        east   { set low [expr {round(8.0 / $row_height) * $row_height}] }
    }
    set left [expr {max(0.0, $centre - $width / 2)}]
    set right [expr {min($die_width, $centre + $width / 2)}]
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round(($low + $height) * $dbu)}]
    set group [odb::dbGroup_create $region $fence]
    foreach inst $cells { $group addInst $inst }
    puts [format "fence %-15s %4d registers in %6.1f to %6.1f um by %5.2f to %5.2f um" \
        $fence [llength $cells] $left $right $low [expr {$low + $height}]]
}
foreach fence [dict keys $places] {
    if {![dict exists $members $fence]} { error "global place: no register found for the fence $fence" }
}

# The placer weights nets by timing but leaves the netlist alone. Its own
# repair passes put 15,016 buffers into the strip's 21,704 cells, and
# 11,338 of them were still there at the end. Without them repair_design
# after placement adds some 8,800 buffers for the slew limit, and sign-off
# keeps its margins (the top's cell count record in runs/).
global_placement -timing_driven -density 0.55 -keep_resize_below_overflow 0

save_stage 6_global_place
