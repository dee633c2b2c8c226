#!/usr/bin/env bash
# Idle power of a routed pimd: scripts/idle_power.sh NAME NETLIST DEF SPEF OUT_DIR
set -euo pipefail

fail() {
    echo "IDLE POWER FAIL: $*" >&2
    exit 1
}

if [[ $# -ne 5 ]]; then
    echo "usage: $0 NAME NETLIST DEF SPEF OUT_DIR" >&2
    exit 2
fi
name=$1
netlist=$2
def=$3
spef=$4
out_dir=$5

: "${SIMULATE:?SIMULATE names the simulator command (see tools/tools.mk)}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${LIB_FILES:?LIB_FILES names the Liberty of the cells and macros at the power corner}"
: "${LEF_FILES:?LEF_FILES names the technology, cell and macro LEFs}"
: "${PIMD_SDC:?PIMD_SDC names the constraints, for the port drivers and loads}"
openroad=${OPENROAD:-openroad}
idle_cycles=${IDLE_CYCLES:-4096}
core_period_ns=${CORE_PERIOD_NS:-6.510}
pclk_period_ns=${PCLK_PERIOD_NS:-20.0}
case_dir=${IDLE_CASE:-tests/cases/workload}

root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
bench=("$root/tb/pimd_tb_pkg.sv" "$root/tests/power/idle_tb.sv")

# Inputs
read -r -a libs <<< "$LIB_FILES"
read -r -a lefs <<< "$LEF_FILES"
for file in "$netlist" "$def" "$spef" "$PIMD_SDC" "${libs[@]}" "${lefs[@]}" "${models[@]}" "${bench[@]}" \
        "$root/$case_dir/samples.hex" "$root/$case_dir/settings.hex" ${IDLE_VCD:+"$IDLE_VCD"}; do
    [[ -s $file ]] || fail "missing input $file"
done
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)

# Idle window on the netlist, unless a recorded one is given
if [[ -n ${IDLE_VCD:-} ]]; then
    vcd=$(realpath "$IDLE_VCD")
    echo "window from $vcd"
else
    vcd=$out_dir/idle.vcd
    rm -f "$vcd"
    {
        echo "-DFUNCTIONAL"
        echo "-nospecify"
        printf '%s\n' "${models[@]}" "$(realpath "$netlist")" "${bench[@]}"
    } > "$out_dir/files.f"
    start=$(date +%s)
    status=0
    (cd "$root" && $SIMULATE -f "$out_dir/files.f" --top idle_tb --threads 4 --build-threads 4 --seed 1 \
        +vcd="$vcd" +idle_cycles="$idle_cycles" +period_ns="$core_period_ns" +case="$case_dir") \
        > "$out_dir/sim.log" 2>&1 || status=$?
    echo "simulation: $(( $(date +%s) - start )) s, exit $status" >> "$out_dir/sim.log"
    grep -E '^(ID |IDLE )' "$out_dir/sim.log" || true
    if [[ $status -ne 0 ]] || ! grep -q '^IDLE PASS' "$out_dir/sim.log"; then
        fail "the idle bench did not pass on $netlist; see $out_dir/sim.log"
    fi
    [[ -s $vcd ]] || fail "the idle bench wrote no window to $vcd"
fi

# The power engine drops the activity given to the pins behind a macro's
# clocked outputs, so the macros are read with their edge arcs turned into
# combinational ones. Internal power is kept by pin, so no figure changes.
mkdir -p "$out_dir/libs"
power_libs=()
for lib in "${libs[@]}"; do
    if [[ $(basename "$lib") == RM_* ]]; then
        sed -E 's/timing_type[[:space:]]*:[[:space:]]*"?(rising|falling)_edge"?/timing_type : combinational/' "$lib" \
            > "$out_dir/libs/$(basename "$lib")"
        power_libs+=("$out_dir/libs/$(basename "$lib")")
    else
        power_libs+=("$lib")
    fi
done

# Power over the window
status=0
LIB_FILES="${power_libs[*]}" LEF_FILES="${lefs[*]}" ROUTED_DEF=$(realpath "$def") SPEF=$(realpath "$spef") \
PIMD_SDC=$(realpath "$PIMD_SDC") VCD=$vcd VCD_SCOPE=idle_tb/dut CORE_PERIOD_NS=$core_period_ns \
PCLK_PERIOD_NS=$pclk_period_ns INSTANCES=$out_dir/instances.tsv UNANNOTATED=$out_dir/unannotated.txt \
MIN_ANNOTATED_PCT=${MIN_ANNOTATED_PCT:-95} \
    "$openroad" -exit -no_splash -threads 4 "$root/scripts/idle_power.tcl" > "$out_dir/power.log" 2>&1 || status=$?
grep -E '^(WINDOW|CLOCK|ANNOTATED|TOTAL|IDLE POWER FAIL)' "$out_dir/power.log" || true
grep -q '^IDLE POWER FAIL' "$out_dir/power.log" && exit 1
if [[ $status -ne 0 ]] || grep -qE '^\[ERROR|^Error' "$out_dir/power.log"; then
    grep -m 5 -E '^\[ERROR|^Error' "$out_dir/power.log" >&2 || true
    fail "the power engine failed (exit $status); see $out_dir/power.log"
fi

# The parasitics must fit the layout
if grep -qE '^\[WARNING STA-[0-9]+\] .*\.spef line [0-9]+,.* not found' "$out_dir/power.log"; then
    grep -m 3 -E '\.spef line [0-9]+,.* not found' "$out_dir/power.log" >&2
    fail "the parasitics in $spef do not fit $def"
fi
total=$(sed -n 's/^TOTAL \([0-9.eE+-]*\) mW$/\1/p' "$out_dir/power.log")
[[ -n $total ]] || fail "the power engine reported no total; see $out_dir/power.log"
window=$(sed -n 's/^WINDOW \([0-9.]*\) ns.*/\1/p' "$out_dir/power.log")
annotated=$(sed -n 's/^ANNOTATED .*(\([0-9.]*\)%)$/\1/p' "$out_dir/power.log")

# Split by class and unit, as for the workload
python3 "$root/scripts/power_split.py" --instances "$out_dir/instances.tsv" --netlist "$netlist" \
    --liberty "${libs[@]}" --total-mw "$total" --name "$name, idle" --out-dir "$out_dir/split" \
    > "$out_dir/split.log" 2>&1 || { cat "$out_dir/split.log" >&2; fail "the split of the idle power failed"; }

python3 - "$out_dir/split/split.tsv" "$out_dir/idle_power.tsv" "$name" "$total" "$window" "$idle_cycles" "$annotated" <<'EOF'
import sys
split, output, name, total, window, cycles, annotated = sys.argv[1:]
header, *rows = [line.split("\t") for line in open(split).read().splitlines()]
classes = dict(zip(header[1:], rows[-1][1:]))
fields = {"name": name, "total_mw": f"{float(total):.3f}", **{f"{key}_mw": value for key, value in classes.items() if key != "total"},
          "window_ns": window, "idle_cycles": cycles, "annotated_pct": annotated}
with open(output, "w") as handle:
    handle.write("\t".join(fields) + "\n" + "\t".join(fields.values()) + "\n")
EOF
printf 'IDLE POWER %s: %.3f mW\n' "$name" "$total"
