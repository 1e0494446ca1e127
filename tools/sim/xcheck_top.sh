#!/bin/sh
# Four-state run of the top after both resets, in the simulator
# Usage: tools/sim/xcheck_top.sh [OUT_DIR [RTL_ROOT]]
# RTL_ROOT, default the repository, lets a changed copy of rtl/ stand in.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/sim/xcheck_top}
rtl_root=${2:-$root}
mkdir -p "$out"

# The kit has a model of the RVT clock gate only; a run-time copy under the LVT name stands in.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
awk '/^primitive altos_latch /,/^endprimitive/' "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/cells.v"
awk '/^module ICGx1_ASAP7_75t_R/,/^endmodule/' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> "$out/cells.v"

python3 - "$root" "$rtl_root" "$out" <<'PY'
import json, sys
root, rtl_root, out = sys.argv[1:4]
design = json.load(open(f"{root}/designs/shendi_csu.json"))
files = [f"{rtl_root}/{name}" for name in design["files"]]
files += [f"{root}/tb/models/fakeram_256x64.v", f"{out}/cells.v", f"{root}/tb/shendi_csu_xcheck_tb.sv"]
open(f"{out}/files.f", "w").write("\n".join(files) + "\n")
PY

poppy sim -f "$out/files.f" --top shendi_csu_xcheck_tb --timescale 1ns/1ps +period_ns=0.709 > "$out/xcheck.log" 2>&1 || true
tail -3 "$out/xcheck.log"
grep -v '^-' "$out/xcheck.log" | tail -1 | grep -qx 'BENCH PASS'
