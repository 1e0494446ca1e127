# shendi_csu constraints, in ps and fF; SIGNOFF_MODE picks func or shift, and the flow leaves it unset
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} { error "shendi_csu.sdc: unknown mode $mode" }

# core clock
set period [expr {$mode eq "shift" ? 10000 : 709}]
create_clock -name clk -period $period [get_ports clk]

# register port clock, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source build/grade/grade.tcl

# test controls
# Sign-off holds scan_en and test_mode in each mode. The flow leaves them
# free, so shift paths get hold repair and both get a buffer tree.
if {$mode eq "func"} {
    # functional: scan and the reset bypass off
    set_case_analysis 0 [get_ports scan_en]
    # functional: resets through their synchronizers
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # shift: every flop takes SI
    set_case_analysis 1 [get_ports scan_en]
    # shift: resets bypass their synchronizers
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
# CONSTRAINTS_NO_DRIVERS leaves the driving cells out for timing views.
if {![info exists ::env(CONSTRAINTS_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]
set share [expr {$mode eq "shift" ? 4000 : 0}]

# converters and range processing
# These budgets count from the mean clock arrival at the registers, so the
# SoC's converter and range-processing clocks must lag clk at the corner
# by that latency.
set_input_delay {*}$core -max [expr {$share ? $share : 320}] [get_ports adc*]
# The flow pads the converter inputs for hold only in its FF stages, on
# extracted wires: before routing the estimates overstated their need, and a
# hold buffer costs about three times its FF delay in setup at SS, which
# this window cannot spare. The flow's FF sessions take the data 10 ps
# sooner, since the flow's extraction at FF reads hold on these inputs some
# 9 ps better than sign-off's. Sign-off reads the budget itself.
set adc_min 0
if {$mode eq "flow"} { set adc_min [expr {$::grade::role eq "fast" ? -10 : 150}] }
set_input_delay {*}$core -min $adc_min [get_ports adc*]
set_output_delay {*}$core -max [expr {$share ? $share : 355}] [get_ports dac*]
set_output_delay {*}$core -max [expr {$share ? $share : 390}] [get_ports sweep_*]
set_output_delay {*}$core -min 0 [get_ports {dac* sweep_*}]

# register port
set_input_delay {*}$port_clock -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port_clock -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$port_clock -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# The request and the completion cross by two-flop synchronizers, and the
# address, data and read data are held stable while they cross. The bound
# keeps each crossing within one core cycle, so the held words have settled
# before the synchronized request or completion is seen.
set_max_delay -ignore_clock_latency 709 -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check on the request, address and data into clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the completion and read data back into reg_clk, bounded alike
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold check on the completion and read data
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
# Both resets are asynchronous and enter their synchronizers only, so they
# get a bound of one core cycle instead of a clocked budget.
set_max_delay -ignore_clock_latency 709 -from [get_ports {rst_n reg_rst_n}]
# no hold check on the raw resets
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# scan
# Chains 0 to 24 shift on clk and chain 25 on reg_clk. Outside shift mode
# scan_en is 0 in sign-off, so no flop captures SI and scan_out only
# repeats a chain's last flop. Those port paths are cut there, and in the
# flow, instead of being timed at 709 ps across the die.
set clk_chains {}
set clk_outputs {}
for {set bit 0} {$bit < 25} {incr bit} {
    lappend clk_chains "scan_in\[$bit\]"
    lappend clk_outputs "scan_out\[$bit\]"
}
if {$mode ne "shift"} {
    set_input_delay {*}$core -max 355 [get_ports $clk_chains]
    set_input_delay {*}$core -min 0 [get_ports $clk_chains]
    set_output_delay {*}$core -max 355 [get_ports $clk_outputs]
    set_output_delay {*}$core -min 0 [get_ports $clk_outputs]
    set_input_delay {*}$port_clock -max 4000 [get_ports {scan_in[25]}]
    set_input_delay {*}$port_clock -min 0 [get_ports {scan_in[25]}]
    set_output_delay {*}$port_clock -max 4000 [get_ports {scan_out[25]}]
    set_output_delay {*}$port_clock -min 0 [get_ports {scan_out[25]}]
    # Scan inputs feed SI pins alone, never captured with scan_en at 0, and
    # scan outputs repeat the last flop of a chain, read by the tester only.
    # Case analysis on scan_en blocks them inside the strip, but not inside
    # a partition's timing view, so they are cut here. The flow, with
    # scan_en free, cuts only their setup at 709 ps and keeps the hold
    # checks, so that hold repair pads the chains' ends for shift mode.
    if {$mode eq "flow"} {
        set_false_path -setup -from [get_ports scan_in*]
        set_false_path -setup -to [get_ports scan_out*]
    } else {
        set_false_path -from [get_ports scan_in*]
        set_false_path -to [get_ports scan_out*]
    }
} else {
    set_input_delay {*}$core -max $share [get_ports $clk_chains]
    set_input_delay {*}$core -min 0 [get_ports $clk_chains]
    set_output_delay {*}$core -max $share [get_ports $clk_outputs]
    set_output_delay {*}$core -min 0 [get_ports $clk_outputs]
    set_input_delay {*}$port_clock -max 4000 [get_ports {scan_in[25]}]
    set_input_delay {*}$port_clock -min 0 [get_ports {scan_in[25]}]
    set_output_delay {*}$port_clock -max 4000 [get_ports {scan_out[25]}]
    set_output_delay {*}$port_clock -min 0 [get_ports {scan_out[25]}]
}
if {$mode eq "flow"} {
    set_input_delay {*}$core -max 355 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

    # scan_en runs from the west edge to every flop of the strip and into all
    # six partitions, up to 650 um, and test_mode to the reset copies along
    # the strip. Both are held constant in both sign-off modes, so no path
    # from them is timed at 709 ps there. The flow gives them two cycles, as
    # the partition does scan_en, so that repair builds their trees without
    # taking the functional paths' area, and hold repair has room to pad.
    set_multicycle_path 2 -setup -from [get_ports {scan_en test_mode}]
    set_multicycle_path 1 -hold -from [get_ports {scan_en test_mode}]

    # After the tree both test controls count from the mean arrival of clk,
    # some 450 ps after reg_clk reaches its registers, which the crossing
    # bound of one core cycle between the clocks cannot allow for. Into
    # reg_clk they get the same two cycles.
    set_max_delay -ignore_clock_latency 1418 -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
}
