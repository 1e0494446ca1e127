#!/bin/bash
# Proves a level's netlist equal to its RTL with eqcheck:
#   tools/equiv.sh LEVEL FILELIST FOLDER [NETLIST]
# Without NETLIST it takes FOLDER/synth.v. A netlist from layout carries scan:
# it is compared with scan_en and test_mode held at 0 and the scan outputs
# taken off both sides.
set -euo pipefail
level=$1
file_list=$2
folder=$(realpath -m "$3")
netlist=${4:-$folder/synth.v}

# eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
work=$folder/equiv${4:+_layout}
rm -rf "$work"
mkdir -p "$work/in"
libs=()
for vt in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=("$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | head -1)")
    done
done
libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib")
sources=$(grep -v -e '^\s*$' -e '^\s*#' -e '^\s*//' "$file_list")

scan=()
if [ -n "${4:-}" ]; then
    scan=(--remove-port scan_out)
    # scan_out becomes an inner wire of the netlist's top module
    python3 - "$level" "$netlist" "$work/in/net.v" <<'PY'
import re, sys
level, source, target = sys.argv[1:]
text = open(source).read()
start = re.search(r"^module\s+" + level + r"\s*\(", text, flags=re.M).start()
head_end = text.index(";", start)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[start:head_end], count=1)
body_end = text.index("endmodule", head_end)
body = re.sub(r"^(\s*)output(\s[^;]*\bscan_out\s*;)", r"\1wire\2", text[head_end:body_end], flags=re.M)
open(target, "w").write(text[:start] + head + body + text[body_end:])
PY
else
    cp "$netlist" "$work/in/net.v"
fi
gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") "${scan[@]}" -o "$work/in/ref.v" $sources
cp -r "$folder/synth/stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: $level"
    echo "verilog_design2_top: $level"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [clk]"
    echo "hints: ['in/stages']"
    if [ -n "${4:-}" ]; then
        if grep -q test_mode "$work/in/ref.v"; then
            echo "constants: {scan_en: 0, test_mode: 0}"
        else
            echo "constants: {scan_en: 0}"
        fi
    fi
    echo "budget_wall_s: 1800"
    echo "threads: 8"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
