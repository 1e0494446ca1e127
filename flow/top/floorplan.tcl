# Top floorplan: die from six partitions, the channels, the strip and the band

source flow/top/setup.tcl
open_stage netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# Partitions by query, west to east by instance name
set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csu_channel"} {
        lappend named [list [$inst getName] $inst]
    }
}
if {[llength $named] != 6} {
    error "expected six csu_channel partitions, found [llength $named]"
}
set channels [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
set master [[lindex $channels 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Cell area of the strip's own logic, from the netlist
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock]} {
        set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    }
}

# Partition origins sit on a common multiple of the site (0.054) and the
# vertical pitches (M3 0.036, M5 0.048, M7 0.064) in x, and of the row (0.27)
# and the horizontal pitches (M4 0.048, M6 0.064) in y, so the partitions'
# own tracks and pins fall on the top's tracks.
set grid_x 1.728
set grid_y 8.640
set site_width 0.054
set row_height 0.270

set band 4.32
set halo 1.08
set channel_target 5.0
set channel_max 12.0
set pitch_x [snap_up [expr {$width + $channel_target}] $grid_x]
set channel_width [expr {$pitch_x - $width}]
if {$channel_width > $channel_max} {
    error "channel of [format %.3f $channel_width] um is wider than $channel_max um"
}

# The strip's height is set by the buses along it (about 450 tracks at the
# middle on M4 and M6) unless the logic needs more, taken at half density
# after scan, tree and repair add 30%.
set strip_floor 24.0
set strip_width [expr {6 * $pitch_x}]
set strip_height [snap_up [expr {max($strip_floor, 1.3 * $cell_area / (0.5 * $strip_width))}] $row_height]

set x0 [snap_up [expr {$band + $halo}] $grid_x]
set y0 [snap_up [expr {$strip_height + $halo}] $grid_y]
set x_last [expr {$x0 + 5 * $pitch_x}]
set die_width [snap_up [expr {$x_last + $width + $halo + $band}] $site_width]
set die_height [snap_up [expr {$y0 + $height + $halo + $band}] $row_height]

puts [format "floorplan: partition %.3f x %.3f um, channel %.3f um, strip %.2f um (cells %.0f um2)" \
    $width $height $channel_width $strip_height $cell_area]
puts [format "floorplan: die %.3f x %.3f um, partitions at y %.3f, x %.3f + k * %.3f" \
    $die_width $die_height $y0 $x0 $pitch_x]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Partitions in one row, unflipped, so all six see the same pin order and clock arrival
set index 0
foreach inst $channels {
    set x [expr {$x0 + $index * $pitch_x}]
    place_macro -macro_name [$inst getName] -location [list $x $y0] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}

# Rows stop a halo short of every partition. The channels hold no logic, so
# their row pieces go, and with them the need for taps in rows too short to take one.
cut_rows -halo_width_x $halo -halo_width_y $halo
set west [expr {round($x0 * $dbu)}]
set east [expr {round(($x_last + $width) * $dbu)}]
set low [expr {round(($y0 - $halo) * $dbu)}]
set high [expr {round(($y0 + $height + $halo) * $dbu)}]
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $west && [$box xMax] < $east && [$box yMax] > $low && [$box yMin] < $high} {
        odb::dbRow_destroy $row
        incr dropped
    }
}
puts "floorplan: $dropped row pieces removed from the channels"

save_stage 1_floorplan
