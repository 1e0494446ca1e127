# Partition outline, rows, tracks, macros and pins
source flow/channel/setup.tcl
open_stage netlist

# outline from the synthesized area
# The scan swap and the tree and repair buffers come after this step, so
# the cell area is grown by the swap's exact cost and a margin for buffers.
set utilization 0.63
set buffer_margin 0.22
set cell_area 0.0
set macro_area 0.0
set swap_area 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavor]} {
        set twin [$db findMaster SDFH${size}_$flavor]
        set swap_area [expr {$swap_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
    }
}
set core_area [expr {(($cell_area + $swap_area) * (1 + $buffer_margin) + $macro_area) / $utilization}]

# W by 2W on a 2.16 um grid, which holds whole rows, sites and the M2 to M6 tracks
set grid 2.16
set margin 1.08
set width [expr {$grid * ceil((sqrt($core_area / 2) + 2 * $margin) / $grid)}]
set height [expr {2 * $width}]
puts [format "floorplan: cells %.0f um2, scan swap %.0f, macros %.0f, core %.0f; die %.2f x %.2f um" \
    $cell_area $swap_area $macro_area $core_area $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M5-M6

# SRAM columns
# Record RAMs stand along the west edge, mirrored so their pins face east,
# and waveform RAMs along the east edge, pins facing west. Each column is
# centred on the core and flush with its edge, so no short rows are left
# beside it. Rows are cut 2 um around every macro.
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set macro_pitch [expr {$grid * ceil((42.0 + 3.0) / $grid)}]
set column_height [expr {3 * $macro_pitch + 42.0}]
set column_bottom [expr {$grid * round((($core_bottom + $core_top) / 2 - $column_height / 2) / $grid)}]
foreach {group x orientation} [list record $core_left MY wave [expr {$core_right - 16.72}] R0] {
    for {set index 0} {$index < 4} {incr index} {
        set macros [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] u_${group}_ram${index}?u_macro]
        if {[llength $macros] != 1} { error "floorplan: no single macro for u_${group}_ram$index: $macros" }
        place_macro -macro_name [lindex $macros 0] -orientation $orientation \
            -location [list $x [expr {$column_bottom + $index * $macro_pitch}]]
    }
}
cut_rows -halo_width_x 2 -halo_width_y 2

# pins
# The clock takes the middle of the south edge. The other south pins are
# grouped by the unit of the top that drives or reads them, from the
# register port in the west to the solver in the east; the DAC pins sit
# over the middle of the north edge. All are on M5, the vertical layer
# under the power straps of M6. The clock pin is centred 0.1 um in, so
# that its shape ends on the outline.
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + 0.048 * round(($width / 2 - 0.012) / 0.048)}] 0.1] \
    -pin_size {0.024 0.2}
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lmap port [get_ports $pattern] { get_name $port }]
        lappend names {*}[lsort -command {apply {{a b} {
            regexp {\[(\d+)\]} $a -> x; regexp {\[(\d+)\]} $b -> y
            if {![info exists x] || ![info exists y]} { return [string compare $a $b] }
            expr {$x - $y}
        }}} $found]
    }
    return $names
}
set middle [expr {$width / 2}]
set south_west {scan_en scan_in* scan_out* cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* adc_data*}
set south_east {rst_n sweep_start fit_valid fit_rate* fit_offset* delta_valid delta_rate* delta_offset*}
set west_pins [ports_in_order $south_west]
set east_pins [ports_in_order $south_east]
set_io_pin_constraint -pin_names $west_pins -region [format "bottom:%.3f-%.3f" [expr {$margin + 2}] [expr {$middle - 1}]]
set_io_pin_constraint -pin_names $east_pins -region [format "bottom:%.3f-%.3f" [expr {$middle + 1}] [expr {$width - $margin - 2}]]
set_io_pin_constraint -pin_names $west_pins -group -order
set_io_pin_constraint -pin_names $east_pins -group -order
set dac_pins [ports_in_order {dac_code* dac_load}]
set_io_pin_constraint -pin_names $dac_pins -region [format "top:%.3f-%.3f" [expr {$middle - 15}] [expr {$middle + 15}]]
set_io_pin_constraint -pin_names $dac_pins -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

save_stage 1_floorplan
