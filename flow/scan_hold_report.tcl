# Hold slack of every scan input at FF, with the clock arrival of its
# register and of the register that drives it, on placement estimates.
# REPORT_STAGE names a partition stage behind the clock tree (8_cts, ...);
# REPORT_OUT takes one line a scan input:
#   pin  hold-slack  capture-clock-arrival  launch-clock-arrival  cell
# (times in ps; the launch arrival is left out where no register drives
# the pin directly).
set ::env(FLOW_CORNER) FF
source flow/channel/setup.tcl
open_stage $::env(REPORT_STAGE)
clock_wire_rc
refresh_constraints {estimate_parasitics -placement}
set out [open $::env(REPORT_OUT) w]
foreach pin [get_pins -hierarchical */SI] {
    set cell [get_cells -of_objects $pin]
    set capture [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_min_rise]
    set launch ""
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne ""} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "name == CLK"]
        if {$clock_pin ne ""} { set launch [get_property $clock_pin arrival_min_rise] }
    }
    puts $out "[get_full_name $pin] [get_property $pin slack_min] $capture $launch [get_property $cell ref_name]"
}
close $out
