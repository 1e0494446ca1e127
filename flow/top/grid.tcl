# Top power grid: rails in the strip and band, M7 onto the partitions' M6
# pins, an M8 and M9 mesh under the bumps

source flow/top/setup.tcl
open_stage 3_taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 pairs every 10.8 um, VDD and VSS 1.6 um apart so that one pair fits in
# the west band beside the clock pin. The pattern runs to the east edge, and
# the east band gets a pair of its own in the middle of its rows, since the
# pattern cannot be relied on to put both nets there.
set east_rows [expr {double([[[$block findInst u_channel5] getBBox] xMax]) / $dbu + 1.08}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.056 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.056 -pitch 10.8 \
    -offset [expr {$east_rows + ($die_width - $east_rows - 1.6) / 2}] -number_of_straps 1
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.2

# Cut pitches: the kit's deck wants 45 nm between V6 cuts and wider arrays
# on V8 than pdngen makes by default
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions, joined through their M6 pins under the M7 straps
define_pdn_grid -name channel -macro -cells csu_channel -voltage_domains CORE -halo 0
add_pdn_connect -grid channel -layers {M6 M7} -cut_pitch 0.078

pdngen

# Bump plan
# Bumps of 16 um stand on M9 straps of their own net, each net's bumps 50 um
# apart in x and y, VSS rows halfway between VDD rows and shifted 25 um. The
# first row, over the strip, holds both nets, because the strip's logic
# draws its current through thin rails far from the partitions' M6. M9 is
# thin, so a bump is given to sign-off as five feed points along the strap
# under its pad rather than one.
proc strap_centres {name} {
    set centres {}
    foreach swire [[$::block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    lsort -integer -unique $centres
}
proc bump_row {net y start} {
    set straps [strap_centres $net]
    set row {}
    for {set x $start} {$x <= $::die_width - $::edge} {set x [expr {$x + 50.0}]} {
        set at [lsearch -inline -integer -sorted -bisect $straps [expr {round($x * $::dbu) + 1}]]
        if {$at eq "" || abs($at - round($x * $::dbu)) > $::dbu} {
            error "no $net strap on M9 under the bump at x $x"
        }
        lappend row [list $net [expr {double($at) / $::dbu}] $y]
    }
    return $row
}
set pad 16.0
set edge [expr {$pad / 2 + 4.0}]
set first [expr {double([lsearch -inline -integer -sorted -bisect [strap_centres VDD] [expr {round(($edge + 10.0) * $dbu)}]]) / $dbu}]
set bumps [bump_row VSS 20.0 [expr {$first + 25.0}]]
for {set y 20.0} {$y <= $die_height - $edge} {set y [expr {$y + 25.0}]} {
    if {round(($y - 20.0) / 25.0) % 2} {
        lappend bumps {*}[bump_row VSS $y [expr {$first + 25.0}]]
    } else {
        lappend bumps {*}[bump_row VDD $y $first]
    }
}

# Feed points for the sign-off configuration's [power] table
set toml [open $results/bumps.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach bump $bumps {
        lassign $bump name x y
        if {$name ne $net} continue
        foreach offset {-6 -3 0 3 6} {
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
    }
    puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml
set vdd_count [llength [lsearch -all -index 0 $bumps VDD]]
puts "grid: [llength $bumps] bumps, $vdd_count VDD and [expr {[llength $bumps] - $vdd_count}] VSS"

save_stage 4_grid
