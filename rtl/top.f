rtl/lib/clock_gate.v
rtl/lib/sync_2ff.v
rtl/lib/reset_sync.v
rtl/top/core_reset.v
rtl/top/reg_port.v
rtl/top/csr_top.v
rtl/top/cfg_fabric.v
rtl/top/sweep_timer.v
rtl/top/xchan_solver.v
rtl/top/shendi_csu.v
