#!/bin/bash
# Scan shift of a laid-out level in Poppy, every chain traced and then checked bit by bit
# Usage: tools/sim/scan_shift.sh csu_channel|shendi_csu [--netlist V] [--channel-netlist V] [--break cut|swap]
# A netlist not given is written from the level's last stage database.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${1:?level: csu_channel or shendi_csu}
shift
netlist=
channel_netlist=
damage=
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --channel-netlist) channel_netlist=$2; shift 2 ;;
        --break) damage=$2; shift 2 ;;
        *) echo "scan shift: unknown option $1" >&2; exit 2 ;;
    esac
done
case $level in
    csu_channel|shendi_csu) ;;
    *) echo "scan shift: no level $level" >&2; exit 2 ;;
esac
case $damage in
    ''|cut|swap) ;;
    *) echo "scan shift: --break takes cut or swap" >&2; exit 2 ;;
esac

out=build/scan/$level${damage:+_broken_$damage}
rm -rf "$out"
mkdir -p "$out"

# Last stage: final.odb once routed, else the highest stage number
last_stage() {
    local folder=build/$1
    if [ -f "$folder/final.odb" ]; then
        echo "$folder/final.odb"
        return
    fi
    ls "$folder"/[0-9]*_*.odb 2>/dev/null | sort -t/ -k3 -n | tail -1
}

# Netlist of a level. One written from the build's own database is also held
# to the flop counts in that build's stitch report.
declare -A stitch_report
netlist_of() {
    local name=$1 given=$2 target=$3
    if [ -n "$given" ]; then
        cp "$given" "$target"
        echo "scan shift: $name from $given"
        return
    fi
    local stage
    stage=$(last_stage "$name")
    if [ -z "$stage" ]; then
        echo "scan shift: no stage database of $name in build/$name" >&2
        exit 1
    fi
    NETLIST_DB=$stage NETLIST_OUT=$target laypnr -exit flow/write_netlist.tcl > "$target.log" 2>&1 \
        || { tail -5 "$target.log"; exit 1; }
    echo "scan shift: $name from $stage"
    stitch_report[$name]=$(ls build/"$name"/logs/*_scan_stitch.log 2>/dev/null | head -1)
}

# Trace of the partition's chains, which the top's trace runs through
if [ "$level" = csu_channel ]; then
    channel_netlist=${netlist:-$channel_netlist}
fi
netlist_of csu_channel "$channel_netlist" "$out/csu_channel.v"
python3 tb/scan/chains.py trace "$out/csu_channel.v" --top csu_channel --json "$out/csu_channel.json" \
    --plusargs "$out/csu_channel.args" ${stitch_report[csu_channel]:+--stitch-log ${stitch_report[csu_channel]}}
files=("$out/csu_channel.v")

if [ "$level" = shendi_csu ]; then
    netlist_of shendi_csu "$netlist" "$out/shendi_csu.v"
    python3 tb/scan/chains.py trace "$out/shendi_csu.v" --top shendi_csu --json "$out/shendi_csu.json" \
        --plusargs "$out/shendi_csu.args" --block-chains "$out/csu_channel.json" --partition-chains 4 \
        ${stitch_report[shendi_csu]:+--stitch-log ${stitch_report[shendi_csu]}}
    files+=("$out/shendi_csu.v")
fi

# A broken copy is simulated against the lengths traced on the intact netlist
if [ -n "$damage" ]; then
    python3 tb/scan/chains.py break "$out/$level.v" --top "$level" --chains "$out/$level.json" \
        --kind "$damage" --out "$out/$level.broken.v"
    files[-1]=$out/$level.broken.v
fi

# Cell models, a run-time copy for each threshold. The kit's models have no
# delay, and a clock gate or tree buffer puts its flops a delta cycle behind
# the others, so a flop could take its neighbour's new value at the same
# edge. Each flop's output is given 10 ps to keep the shift free of that race.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$kit"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_*.v "$kit/empty.v"; do
    for vt in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' "$file"
    done
done > "$out/cells.v"
if [ "$(grep -c 'buf #(0.01)' "$out/cells.v")" -lt 3 ]; then
    echo "scan shift: the flop outputs of the cell models were not found" >&2
    exit 1
fi

start=$SECONDS
status=0
poppy sim -nospecify --timescale 1ns/1ps --seed 1 --threads "${SIM_THREADS:-4}" \
    "$out/cells.v" tb/models/fakeram_256x64.v "${files[@]}" \
    tb/scan/scan_shift.sv "tb/scan/${level}_scan_tb.sv" --top "${level}_scan_tb" \
    -f "$out/$level.args" > "$out/sim.log" 2>&1 || status=$?
grep -e '^chain' -e '^SCAN' -e 'ERROR' "$out/sim.log" || true
echo "scan shift: simulation $((SECONDS - start)) s, exit $status, log $out/sim.log"

chains=$(sed -n 's/^+chains=//p' "$out/$level.args")
reported=$(grep -c '^chain .*: \(pass\|FAIL\)$' "$out/sim.log" || true)
[ "$status" -eq 0 ] && [ "$reported" = "$chains" ] && grep -q "^SCAN PASS: $chains chains" "$out/sim.log"
