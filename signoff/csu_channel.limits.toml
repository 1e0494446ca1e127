# Channel partition of Shendi-CSU, hardened once and placed six times.
kind = "block"
kit = "asap7"
cells = 66700                       # 50,000 cells planned; the 1.5 size ratio then caps synthesis at twice that

[limits]
ir_drop_pct = 0.5                   # the partition's share of the 3% static drop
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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0       # each SRAM taken at 3 mW

[[goal]]
figure = "bench_max_update_cycles"  # end of the last slot to the last word of the new waveform, worst run
max = 1128                          # the 0.8 us retrace

[[goal]]
figure = "die_area_um2"             # the outline at 63% utilization, 105.84 x 211.68 um, fixed at RTL freeze
max = 22405
