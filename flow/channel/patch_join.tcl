# The held routing's result as the patched partition's database
#
# PATCH_SPLICED is the edited partition with the wiring of the patch's nets
# spliced in (scripts/patch_splice.py splice), PATCH_NETS the list of the
# nets that the patch touched. The session reads the DEF, checks the wiring
# of every net, adds each touched net's wire length to the patch's record
# and writes 13_patch.odb, its DEF and netlist.
source flow/channel/setup.tcl
set reports $results/reports
file mkdir $reports
foreach name {PATCH_SPLICED PATCH_NETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "patch_join: $name is not set" }
}
read_def $::env(PATCH_SPLICED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M6 -clock M5-M6
detailed_route -check_only -output_drc $reports/13_patch_drc.rpt

set out [open $reports/13_patch.txt a]
set handle [open $::env(PATCH_NETS)]
while {[gets $handle line] >= 0} {
    if {![regexp {^net (\S+) (\S+) (\S+)$} $line -> name state before]} continue
    set net [$block findNet $name]
    set length 0
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { set length [expr {[[$net getWire] getLength] / double($dbu)}] }
    puts $out [format "net: %-28s %8.2f um, %8.2f um before, %s" $name $length $before $state]
}
close $handle
close $out

save_stage 13_patch
write_verilog $results/13_patch.v
