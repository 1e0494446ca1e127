#!/bin/sh
# Four-state simulation of the channel partition after reset (Poppy)
# usage: tools/sim/xcheck_channel.sh [FILE_LIST]   from the repository's root
set -e

file_list=${1:-rtl/channel.f}
work=build/sim/xcheck_channel
mkdir -p "$work"

# The wrapper names the low-Vt clock gate, and the kit models only the regular
# one, so its model is copied here under the low-Vt name.
kit_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
awk '/^`ifdef _udp_def_altos_latch_/,/^`endif/' "$kit_cells" > "$work/clock_gate_cell.v"
awk '/^`celldefine/ { text = ""; keep = 0 }
     { text = text $0 "\n" }
     /^module ICGx1_ASAP7_75t_R / { keep = 1 }
     /^`endcelldefine/ { if (keep) printf "%s", text; keep = 0 }' "$kit_cells" \
    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> "$work/clock_gate_cell.v"

poppy sim -nospecify --timescale 1ns/1ps --seed 1 \
    -f "$file_list" "$work/clock_gate_cell.v" tb/models/fakeram_256x64.v tb/csu_channel_xcheck_tb.sv \
    --top csu_channel_xcheck_tb
