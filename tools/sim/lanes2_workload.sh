#!/bin/sh
# Workload run of the top with every channel built at LANES = 2, the smallest size
# Usage: tools/sim/lanes2_workload.sh [OUT_DIR]
# A hardened block takes no parameter override, so a copy of the RTL with the
# default changed is built here, outside sign-off.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/sim/lanes2}
rm -rf "$out/rtl"
mkdir -p "$out"
cp -r "$root/rtl" "$out/rtl"
sed -i 's/parameter LANES = [0-9]*/parameter LANES = 2/' "$out/rtl/channel/csu_channel.v"
if [ "$(grep -c 'parameter LANES = 2' "$out/rtl/channel/csu_channel.v")" != 1 ]; then
    echo "LANES default not found in csu_channel"
    exit 1
fi

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
awk '/^primitive altos_latch /,/^endprimitive/' "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/cells.v"
awk '/^module ICGx1_ASAP7_75t_R/,/^endmodule/' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> "$out/cells.v"

files=$(python3 - "$root" "$out" <<'PY'
import json, sys
root, out = sys.argv[1:3]
design = json.load(open(f"{root}/designs/shendi_csu.json"))
files = [f"{out}/{name}" for name in design["files"]]
files += [f"{root}/{name}" for name in design["bench"]["files"]]
print(" ".join(files))
PY
)

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module shendi_csu_tb "$out/cells.v" $files -Mdir "$out/obj" > "$out/build.log" 2>&1
cd "$root"
"$out/obj/Vshendi_csu_tb" +test=workload +period_ns=0.709 > "$out/workload.log" 2>&1 || true
grep '^FIGURE' "$out/workload.log" || true

# The bench checks the 1,128-cycle retrace itself; the figure is checked here once more.
cycles=$(sed -n 's/^FIGURE update_cycles //p' "$out/workload.log")
grep -v '^-' "$out/workload.log" | tail -1 | grep -qx 'BENCH PASS'
[ -n "$cycles" ] && [ "$cycles" -le 1128 ]
