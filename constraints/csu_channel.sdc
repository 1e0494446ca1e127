# csu_channel constraints, in ps and fF; SIGNOFF_MODE picks func or shift, and the flow leaves it unset
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} { error "csu_channel.sdc: unknown mode $mode" }

# core clock
set period [expr {$mode eq "shift" ? 10000 : 709}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source build/grade/grade.tcl

# test controls
# Sign-off holds scan_en in each mode. The flow leaves it free, so shift
# paths get hold repair and scan_en gets a buffer tree timed at 709 ps.
if {$mode eq "func"} {
    # functional: scan off
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift: every flop takes SI
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# CONSTRAINTS_NO_DRIVERS leaves the driving cells out for the block's timing views.
set inputs [all_inputs]
set outputs [all_outputs]
if {![info exists ::env(CONSTRAINTS_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
}
set_load 6 $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets are the delays outside the partition, counted from the mean clock
# arrival at the registers. In shift mode every port gets 40% of the period.
proc channel_budget {name} {
    upvar mode mode
    if {$mode eq "shift"} { return 4000 }
    return [dict get {
        adc 300 sweep 300 reset 300 delta 300 cfg_in 300 scan_in 300 scan_en 355
        fit 300 cfg_out 300 dac 395 scan_out 300
    } $name]
}

# sample and sweep inputs
set_input_delay {*}$outside -max [channel_budget adc] [get_ports adc_data*]
set_input_delay {*}$outside -max [channel_budget sweep] [get_ports sweep_start]
set_input_delay {*}$outside -max [channel_budget reset] [get_ports rst_n]

# solver interface
set_output_delay {*}$outside -max [channel_budget fit] [get_ports {fit_valid fit_rate* fit_offset*}]
set_input_delay {*}$outside -max [channel_budget delta] [get_ports {delta_valid delta_rate* delta_offset*}]

# register bus
set_input_delay {*}$outside -max [channel_budget cfg_in] [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max [channel_budget cfg_out] [get_ports {cfg_ack cfg_rdata*}]

# converter outputs
set_output_delay {*}$outside -max [channel_budget dac] [get_ports {dac_code* dac_load}]

# scan
set_input_delay {*}$outside -max [channel_budget scan_in] [get_ports scan_in*]
set_output_delay {*}$outside -max [channel_budget scan_out] [get_ports scan_out*]
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max [channel_budget scan_en] [get_ports scan_en]

    # scan_en reaches every flop of the partition and is held constant in
    # both sign-off modes, so no path from it is timed at 709 ps there. The
    # flow gives it two cycles, as the top does, so that repair builds its
    # tree without taking the functional paths' area.
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    set_multicycle_path 1 -hold -from [get_ports scan_en]
}

# minimum delays
set timed_inputs [get_ports {adc_data* sweep_start rst_n delta_* cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]
if {$mode eq "flow"} { lappend timed_inputs {*}[get_ports scan_en] }
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -min 0 [get_ports {fit_* cfg_ack cfg_rdata* dac_* scan_out*}]
