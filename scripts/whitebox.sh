#!/usr/bin/env bash
# White-box checks in the top-level testbench: scripts/whitebox.sh OUT_DIR
set -euo pipefail

if [[ $# -ne 1 ]]; then
    echo "usage: $0 OUT_DIR" >&2
    exit 2
fi
: "${SIMULATE:?SIMULATE names the simulator command (see tools/tools.mk)}"
: "${PDK_ROOT:?PDK_ROOT is not set}"

cd "$(dirname "$0")/.."
out_dir=$1
mkdir -p "$out_dir"
rm -f "$out_dir"/*.log "$out_dir"/*.status

# Every run of the sign-off bench, and the core reset at a subtraction update
mapfile -t runs < <(python3 -c \
    'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
[[ ${#runs[@]} -gt 0 ]] || { echo "WHITEBOX FAIL: no bench runs in design.json" >&2; exit 1; }
runs+=("+test=workload +reset_at_update")

# +test=workload +reset_at_update is logged as test_workload.reset_at_update
log_name() {
    local name=${1//+/}
    name=${name//=/_}
    echo "${name// /.}"
}

run_one() {
    local name status=0
    name=$(log_name "$1")
    timeout 300 $SIMULATE -f tests/whitebox/pimd_whitebox.f --top pimd_tb --seed 1 --timescale 1ns/1ps \
        $1 > "$OUT_DIR/$name.log" 2>&1 || status=$?
    echo "$status" > "$OUT_DIR/$name.status"
}
export -f log_name run_one
export SIMULATE OUT_DIR=$out_dir

start=$(date +%s)
printf '%s\n' "${runs[@]}" | xargs -d '\n' -P 4 -I {} bash -c 'run_one "$1"' _ {}

# A run passes on exit 0 with the checker's pass line, and with the bench's own unless the
# checker ended the run early.
failed=0
for plusargs in "${runs[@]}"; do
    name=$(log_name "$plusargs")
    log=$out_dir/$name.log
    status=$(cat "$out_dir/$name.status" 2>/dev/null || echo missing)
    verdict=pass
    if [[ $status != 0 ]]; then
        verdict="exit $status"
    elif ! grep -q '^WHITEBOX PASS' "$log"; then
        verdict="no WHITEBOX PASS line"
    elif [[ $plusargs != *reset_at_update* ]] && ! grep -q '^BENCH PASS' "$log"; then
        verdict="no BENCH PASS line"
    fi
    if [[ $verdict != pass ]]; then
        failed=$((failed + 1))
        grep -E 'WHITEBOX FAIL|BENCH FAIL|ERROR|Error' "$log" | head -n 10 || true
    fi
    printf '%-40s %s\n' "$plusargs" "$verdict"
done

echo "white-box runs: $(( $(date +%s) - start )) s, logs in $out_dir"
if [[ $failed -ne 0 ]]; then
    echo "WHITEBOX FAIL: $failed of ${#runs[@]} runs failed" >&2
    exit 1
fi
echo "white-box checks passed, ${#runs[@]} runs"
