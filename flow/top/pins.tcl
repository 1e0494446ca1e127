# Top pins by edge, each under or over the partition pin it serves

source flow/top/setup.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# South and north: each port at the x of its partition pin, on the same M5 track
proc pin_x {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

for {set k 0} {$k < 6} {incr k} {
    set inst [$block findInst u_channel$k]
    for {set bit 0} {$bit < 24} {incr bit} {
        place_pin -pin_name "adc${k}_data\[$bit\]" -layer M5 \
            -location [list [pin_x $inst "adc_data\[$bit\]"] 0] -force_to_die_boundary
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        place_pin -pin_name "dac${k}_code\[$bit\]" -layer M5 \
            -location [list [pin_x $inst "dac_code\[$bit\]"] $die_height] -force_to_die_boundary
    }
    place_pin -pin_name "dac${k}_load" -layer M5 \
        -location [list [pin_x $inst dac_load] $die_height] -force_to_die_boundary
}

# Clock at the southwest corner on M7, so the trunk never drops below M6;
# the core reset beside it. M7 takes only the widths of its table, and the
# pin is drawn at the narrowest.
place_pin -pin_name clk -layer M7 -location {0.976 0} -pin_size {0.032 0.8} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location {3.0 0} -force_to_die_boundary

# West: the register port nearest the strip, where its logic sits, then test
set west {reg_clk reg_rst_n reg_req reg_write}
for {set bit 0} {$bit < 16} {incr bit} { lappend west "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west "reg_wdata\[$bit\]" }
lappend west reg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend west "reg_rdata\[$bit\]" }
lappend west scan_en test_mode
for {set bit 0} {$bit < 26} {incr bit} { lappend west "scan_in\[$bit\]" }
for {set bit 0} {$bit < 26} {incr bit} { lappend west "scan_out\[$bit\]" }
set step 0.384
set y 1.2
foreach pin $west {
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
}

# East: the sweep outputs, at the strip's height
place_pin -pin_name sweep_sync -layer M4 -location [list $die_width 10.0] -force_to_die_boundary
place_pin -pin_name sweep_active -layer M4 -location [list $die_width 10.4] -force_to_die_boundary

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

save_stage 2_pins
