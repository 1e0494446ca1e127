#!/bin/bash
# Mutants against the RTL with eqcheck, sequentially from reset:
#   tools/mutant_proof/prove.sh [NAME..]
# NAME.patch lies beside this script; without names all of them run.
# PIN_CPUS (a taskset list) pins the runs, PROOF_THREADS sets the threads (3).
# Verdicts go to build/mutant_proof/summary.txt. The script fails where a
# setup step fails, not on an INCONCLUSIVE or NOT-EQUIVALENT proof.
set -uo pipefail
cd "$(dirname "$0")/../.."
here=tools/mutant_proof
out=$(realpath -m build/mutant_proof)
threads=${PROOF_THREADS:-3}
pinned=()
if [ -n "${PIN_CPUS:-}" ]; then
    pinned=(taskset -c "$PIN_CPUS")
fi
failed=0
mkdir -p "$out"
echo "run of $(date -u '+%Y-%m-%d %H:%M') UTC on the RTL of $(git log -1 --format=%h -- rtl)" >> "$out/summary.txt"

names=("$@")
if [ ${#names[@]} -eq 0 ]; then
    names=($(ls $here/*.patch | xargs -n1 basename | sed 's/\.patch$//'))
fi

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls $kit/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* | sort | head -1)")
done
libs+=("$kit/fakeram_256x64.lib")
lib_flags=$(printf -- '--lib %s ' "${libs[@]}")
lib_list=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')

# one key of a patch file's head
key() {
    sed -n "s/^$2: *//p" "$1" | head -1
}

# job file: FOLDER TOP BUDGET
write_job() {
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: $2"
        echo "verilog_design2_top: $2"
        echo "liberty_files: [$lib_list]"
        echo "mode: replace"
        echo "reset: {rst_n: 0}"
        echo "reset_cycles: 8"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: [clk]"
        if [ -n "$constants" ]; then
            echo "constants: {$constants}"
        fi
        # The open clock of M6 and the chip enable of M5 give the RAM clock
        # edges that the unchanged RTL lacks, which the control rule refuses
        # before any port is compared.
        if [ "$setup" = sram_model ]; then
            echo "control_rule: off"
        fi
        if [ -n "$unset" ]; then
            echo "unset_registers: $unset"
        fi
        echo "hints: ['in/stages']"
        echo "report_json: report.json"
        echo "log_file: eqcheck.log"
        echo "trace_vcd: trace.vcd"
        echo "budget_wall_s: $3"
        echo "threads: $threads"
    } > "$1/job.yaml"
}

for name in "${names[@]}"; do
    spec=$here/$name.patch
    unit=$(key "$spec" unit)
    sources=$(key "$spec" sources)
    rules=$(key "$spec" rules)
    setup=$(key "$spec" setup)
    budget=$(key "$spec" budget)
    constants=$(key "$spec" constants)
    unset=$(key "$spec" unset)
    edit=$here/$(key "$spec" edit).patch
    if [ "$edit" = "$here/.patch" ]; then
        edit=$spec
    fi
    work=$out/$name
    rm -rf "$work"
    mkdir -p "$work/golden" "$work/mutant" "$work/proof/in" "$work/synthesis/in"
    cp -r rtl "$work/golden/"
    cp -r rtl "$work/mutant/"

    extra=()
    boxes=()
    if [ "$setup" = sram_model ]; then
        patch -s -p1 -d "$work/golden" < $here/sram_model.diff
        patch -s -p1 -d "$work/mutant" < $here/sram_model.diff
        extra+=("$here/sram_model.v")
        boxes=(--blackbox sram_array)
    fi
    if ! patch -s -p1 -d "$work/mutant" < "$edit"; then
        echo "$name: the edit does not apply" | tee -a "$out/summary.txt"
        failed=1
        continue
    fi

    # The unit runs behind the interface's rules. eqcheck resets only at the
    # start and then leaves rst_n free, and the unit's other inputs are free,
    # so the harness keeps each later reset at 8 cycles or more and, at the
    # partition, the configuration bus to one held access at a time.
    top=${unit}_harness
    "${pinned[@]}" gatesyn ports --top "$unit" $(printf "$work/golden/%s " $sources) 2> /dev/null \
        | python3 $here/harness.py "$unit" $rules > "$work/harness.v"
    extra+=("$work/harness.v")

    # eqcheck's candidate is a netlist, so the mutant's netlist is first
    # proved against the mutant's RTL.
    if ! { "${pinned[@]}" gatesyn ref --top "$top" $lib_flags "${boxes[@]}" -o "$work/proof/in/ref.v" \
               $(printf "$work/golden/%s " $sources) "${extra[@]}" \
           && "${pinned[@]}" gatesyn ref --top "$top" $lib_flags "${boxes[@]}" \
               -o "$work/synthesis/in/ref.v" $(printf "$work/mutant/%s " $sources) "${extra[@]}" \
           && "${pinned[@]}" gatesyn --top "$top" $lib_flags "${boxes[@]}" --registers keep \
               --same-polarity --unreset --effort 0 --threads "$threads" \
               --stages "$work/proof/in/stages" -o "$work/proof/in/net.v" \
               $(printf "$work/mutant/%s " $sources) "${extra[@]}"; } > "$work/gatesyn.log" 2>&1; then
        echo "$name: gatesyn failed, see $work/gatesyn.log" | tee -a "$out/summary.txt"
        failed=1
        continue
    fi
    cp "$work/proof/in/net.v" "$work/synthesis/in/net.v"
    cp -r "$work/proof/in/stages" "$work/synthesis/in/stages"
    write_job "$work/synthesis" "$top" 600
    write_job "$work/proof" "$top" "$budget"

    for check in synthesis proof; do
        start=$(date +%s)
        (cd "$work/$check" && "${pinned[@]}" eqcheck --config job.yaml > run.log 2>&1)
        code=$?
        verdict=$(grep -h 'Verdict:' "$work/$check/run.log" | tail -1 | sed 's/.*Verdict: //')
        if [ $code -eq 1 ]; then
            verdict="$verdict: $(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["why"])' "$work/$check/report.json")"
        fi
        echo "$name $check: exit $code after $(( $(date +%s) - start )) s: $verdict" | tee -a "$out/summary.txt"
        if [ $code -gt 2 ] || { [ $check = synthesis ] && [ $code -ne 0 ]; }; then
            failed=1
        fi
    done
    if [ -s "$work/proof/trace.vcd" ]; then
        python3 $here/trace_table.py "$work/proof/trace.vcd" "$work/proof/report.json" \
            > "$work/proof/trace.txt"
    fi
done
exit $failed
