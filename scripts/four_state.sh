#!/usr/bin/env bash
# Four-state reset check of the RTL, or of a netlist: scripts/four_state.sh OUT_DIR [NETLIST]
set -euo pipefail

if [[ $# -lt 1 || $# -gt 2 ]]; then
    echo "usage: $0 OUT_DIR [NETLIST]" >&2
    exit 2
fi
: "${SIMULATE:?SIMULATE names the simulator command (see tools/tools.mk)}"
: "${PDK_ROOT:?PDK_ROOT is not set}"

root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$1
netlist=${2:-}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out_dir"

# Design files
if [[ -n $netlist ]]; then
    [[ -s $netlist ]] || { echo "FOUR-STATE FAIL: no netlist $netlist" >&2; exit 1; }
    design=("$(realpath "$netlist")")
else
    mapfile -t design < <(cd "$root" && python3 -c \
        'import json, os; [print(f) for f in json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]]')
    design=("${design[@]/#/$root/}")
fi

# Kit models are read in place, with the SRAMs' functional view
{
    echo "-DFUNCTIONAL"
    echo "-nospecify"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    printf '%s\n' "${design[@]}"
    echo "${FOUR_STATE_TB:-$root/tests/four_state/four_state_tb.sv}"
} > "$out_dir/files.f"

start=$(date +%s)
status=0
$SIMULATE -f "$out_dir/files.f" --top four_state_tb --threads 4 --build-threads 4 --seed 1 \
    > "$out_dir/sim.log" 2>&1 || status=$?
echo "simulation: $(( $(date +%s) - start )) s, exit $status" >> "$out_dir/sim.log"

grep -E 'FOUR-STATE|Error|error' "$out_dir/sim.log" | head -20 || true
if [[ $status -ne 0 ]] || ! grep -q '^FOUR-STATE PASS' "$out_dir/sim.log"; then
    echo "FOUR-STATE FAIL: see $out_dir/sim.log" >&2
    exit 1
fi
echo "four-state check passed ($out_dir/sim.log)"
