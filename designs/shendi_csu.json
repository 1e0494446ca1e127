{
  "top": "shendi_csu",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/sync_2ff.v",
    "rtl/lib/reset_sync.v",
    "rtl/lib/sram_256x64.v",
    "rtl/channel/sine_quarter_rom.v",
    "rtl/channel/nco_mixer.v",
    "rtl/channel/cic_decimator.v",
    "rtl/channel/comp_filter.v",
    "rtl/channel/cordic_phase.v",
    "rtl/channel/phase_unwrap.v",
    "rtl/channel/record_writer.v",
    "rtl/channel/lsq_fit.v",
    "rtl/channel/smooth_lane.v",
    "rtl/channel/update_lanes.v",
    "rtl/channel/waveform_player.v",
    "rtl/channel/channel_regs.v",
    "rtl/channel/csu_channel.v",
    "rtl/top/core_reset.v",
    "rtl/top/reg_port.v",
    "rtl/top/csr_top.v",
    "rtl/top/cfg_fabric.v",
    "rtl/top/sweep_timer.v",
    "rtl/top/xchan_solver.v",
    "rtl/top/shendi_csu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shendi_csu_tb",
    "files": [
      "model/csu_model_pkg.sv",
      "tb/plant_pkg.sv",
      "tb/models/fakeram_256x64.v",
      "tb/shendi_csu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=record",
      "+test=solver",
      "+test=regmap",
      "+test=ack_reset",
      "+test=reset_steps",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=port_reset +verilator+rand+reset+2 +verilator+seed+12",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+13",
      "+test=park"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csu_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "csu_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/shendi_csu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_xchan_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}