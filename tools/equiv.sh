#!/bin/bash
# Proves a level's synthesized netlist equal to its RTL with eqcheck: tools/equiv.sh LEVEL FILELIST FOLDER
set -euo pipefail
level=$1
file_list=$2
folder=$(realpath -m "$3")

# eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
work=$folder/equiv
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

gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") -o "$work/in/ref.v" $sources
cp "$folder/synth.v" "$work/in/net.v"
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
    echo "budget_wall_s: 1800"
    echo "threads: 8"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
