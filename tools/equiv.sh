#!/bin/bash
# Proves a level's netlist equal to its RTL with eqcheck:
#   tools/equiv.sh LEVEL FILELIST FOLDER [NETLIST]
# Without NETLIST it takes FOLDER/synth.v. A netlist from layout carries scan:
# it is compared with scan_en and test_mode held at 0 and the scan outputs
# taken off both sides. BLOCK_LIB names the Liberty of a hardened block,
# whose instances are then compared as black boxes at their pins.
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
if [ -n "${BLOCK_LIB:-}" ]; then
    libs+=("$(realpath "$BLOCK_LIB")")
fi
clocks=$(sed -n 's/^create_clock.*\[get_ports \([A-Za-z0-9_]*\)\].*/\1/p' "constraints/$level.sdc" | paste -sd, | sed 's/,/, /g')
if [ -z "$clocks" ]; then
    echo "equiv: no clock found in constraints/$level.sdc" >&2
    exit 1
fi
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
    # copies of a clock gate go back into one gate, where their cones agree
    python3 tools/equiv/merge_gate_copies.py "$level" "$work/in/net.v" "$work/in/net.v" "${libs[@]}"
else
    cp "$netlist" "$work/in/net.v"
fi
# EQUIV_GOLDEN takes a synthesized netlist of the RTL as the golden in place
# of the reference, for a layout whose registers follow another synthesis
# run (a metal-only change on an older release). The layout is then tied to
# the RTL through that netlist, which the plain call proves against it.
if [ -n "${EQUIV_GOLDEN:-}" ]; then
    python3 - "$level" "$EQUIV_GOLDEN" "$work/in/ref.v" <<'PY'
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
    echo "/* no boxes: the golden is a netlist */" > "$work/in/ref.v.boxes"
else
    gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") "${scan[@]}" -o "$work/in/ref.v" $sources
fi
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
    if [ -n "${EQUIV_GOLDEN:-}" ]; then
        echo "clock_gates: as_enables"
    else
        echo "coarse_cells: true"
    fi
    echo "clock: [$clocks]"
    # Crossings between the clocks are left to the synchronizer checks.
    if [[ $clocks == *,* ]]; then
        echo "control_rule: off"
    fi
    echo "hints: ['in/stages']"
    if [ -n "${4:-}" ]; then
        # each bit of the scan_in bus is held by its own name
        held="scan_en: 0"
        if grep -q test_mode "$work/in/ref.v"; then
            held="$held, test_mode: 0"
        fi
        read -r high low < <(sed -n 's/^\s*input\s*\[\([0-9]*\):\([0-9]*\)\]\s*scan_in\s*;.*/\1 \2/p' "$netlist" | head -1) || true
        if [ -n "${high:-}" ]; then
            for bit in $(seq "$low" "$high"); do held="$held, 'scan_in[$bit]': 0"; done
        else
            held="$held, scan_in: 0"
        fi
        echo "constants: {$held}"
    fi
    echo "budget_wall_s: 1800"
    echo "threads: ${EQUIV_THREADS:-8}"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
