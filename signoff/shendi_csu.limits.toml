# Top level of Shendi-CSU: sweep timer, register port, cross-channel solver and six channels.
kind = "block"
kit = "asap7"
cells = 29400                       # 22,000 cells planned for the top's own logic; the 1.5 size ratio caps synthesis at twice that

[limits]
ir_drop_pct = 2.5                   # the top's share of the 3% static drop
clock_slew_ps = 45                  # clock-net max transition of the automotive grade

[timing]
max_slew_ns = 0.070                 # data-net max transition of the automotive grade

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709                   # 1.41 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0                    # register port, asynchronous to clk
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "dac*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "sweep_*"
modes = ["func"]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"

[power]
corner = "SS"

[[goal]]
figure = "bench_max_xchan_latency_cycles"   # last phase point into the fit to deltas registered in all six channels, worst run
max = 20

[[goal]]
figure = "bench_max_update_cycles"
max = 1128                          # the 0.8 us retrace

[[goal]]
figure = "die_area_um2"             # six partitions in one row with the south strip, 679.752 x 243.000 um, fixed at RTL freeze
max = 165180
