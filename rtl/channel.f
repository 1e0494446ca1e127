rtl/lib/clock_gate.v
rtl/lib/sram_256x64.v
rtl/channel/sine_quarter_rom.v
rtl/channel/nco_mixer.v
rtl/channel/cic_decimator.v
rtl/channel/comp_filter.v
rtl/channel/cordic_phase.v
rtl/channel/phase_unwrap.v
rtl/channel/record_writer.v
rtl/channel/lsq_fit.v
rtl/channel/smooth_lane.v
rtl/channel/update_lanes.v
rtl/channel/waveform_player.v
rtl/channel/channel_regs.v
rtl/channel/csu_channel.v
