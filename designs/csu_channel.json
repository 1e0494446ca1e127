{
  "top": "csu_channel",
  "files": [
    "rtl/lib/clock_gate.v",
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
    "rtl/channel/csu_channel.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csu_channel_tb",
    "files": [
      "model/csu_model_pkg.sv",
      "tb/plant_pkg.sv",
      "tb/models/fakeram_256x64.v",
      "tb/csu_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=closed_loop",
      "+test=power_up",
      "+test=commit",
      "+test=record_hold",
      "+test=saturation",
      "+test=conflicts",
      "+test=sweep_cases",
      "+test=reset_mid",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_random +seed=2 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=park"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csu_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/csu_channel.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}