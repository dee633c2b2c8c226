#!/usr/bin/env bash
# Scan shift check of a stitched netlist: [USED_SPARES=record] scripts/scan_shift.sh OUT_DIR NETLIST [STITCH_REPORT]
set -euo pipefail

if [[ $# -lt 2 || $# -gt 3 ]]; then
    echo "usage: $0 OUT_DIR NETLIST [STITCH_REPORT]" >&2
    exit 2
fi
: "${SIMULATE:?SIMULATE names the simulator command (see tools/tools.mk)}"
: "${PDK_ROOT:?PDK_ROOT is not set}"

root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$1
netlist=$2
report=${3:-}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out_dir"
[[ -s $netlist ]] || { echo "SCAN SHIFT FAIL: no netlist $netlist" >&2; exit 1; }

# Chains as stitched
report_option=()
if [[ -n $report ]]; then
    [[ -s $report ]] || { echo "SCAN SHIFT FAIL: no stitching report $report" >&2; exit 1; }
    report_option=(--report "$report")
fi
# The spare flops that a metal change uses are scan flops.
if [[ -n ${USED_SPARES:-} ]]; then
    [[ -s $USED_SPARES ]] || { echo "SCAN SHIFT FAIL: no used-spares record $USED_SPARES" >&2; exit 1; }
    report_option+=(--used-spares "$USED_SPARES")
fi
rm -f "$out_dir/plusargs.f"
if ! python3 "$root/scripts/scan_chains.py" "$netlist" "${report_option[@]}" \
        --plusargs "$out_dir/plusargs.f" | tee "$out_dir/chains.txt"; then
    echo "SCAN SHIFT FAIL: chains as listed in $out_dir/chains.txt" >&2
    exit 1
fi

# Shift simulation with the kit's models
{
    echo "-DFUNCTIONAL"
    echo "-nospecify"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    realpath "$netlist"
    echo "$root/tests/scan_shift/scan_shift_tb.sv"
} > "$out_dir/files.f"

start=$(date +%s)
status=0
$SIMULATE -f "$out_dir/files.f" -f "$out_dir/plusargs.f" --top scan_shift_tb --threads 4 --build-threads 4 \
    --seed 1 > "$out_dir/sim.log" 2>&1 || status=$?
echo "simulation: $(( $(date +%s) - start )) s, exit $status" >> "$out_dir/sim.log"

grep -E 'SCAN SHIFT|Error|error' "$out_dir/sim.log" | head -20 || true
if [[ $status -ne 0 ]] || ! grep -q '^SCAN SHIFT PASS' "$out_dir/sim.log"; then
    echo "SCAN SHIFT FAIL: see $out_dir/sim.log" >&2
    exit 1
fi
echo "scan shift check passed ($out_dir/sim.log)"
