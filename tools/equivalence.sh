#!/usr/bin/env bash
# eqcheck of a scan-stitched netlist against the RTL: tools/equivalence.sh WORK_DIR NETLIST
set -euo pipefail

if [[ $# -ne 2 ]]; then
    echo "usage: $0 WORK_DIR NETLIST" >&2
    exit 2
fi
: "${LIB_FILES:?LIB_FILES lists the cell Liberty first, then the SRAM views}"
synthesis_tool=${SYNTHESIS_TOOL:-gatesyn}
equivalence_tool=${EQUIVALENCE_TOOL:-eqcheck}
threads=${EQUIVALENCE_THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-1800}
clock_gates=${EQUIVALENCE_CLOCK_GATES:-}
reset=${EQUIVALENCE_RESET:-}
reset_cycles=${EQUIVALENCE_RESET_CYCLES:-4}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$2")
[[ -s $netlist ]] || { echo "EQUIVALENCE FAIL: no netlist $2" >&2; exit 1; }

# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in its
# working folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/reference" "$work/netlist"
mkdir -p "$work/reference" "$work/netlist"
rm -f "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log"

libs=()
for lib in $LIB_FILES; do
    libs+=("$(realpath "$lib")")
done
mapfile -t rtl < <(cd "$root" && python3 -c \
    'import json, os; [print(f) for f in json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]]')

start=$(date +%s)

# Reference
# Scan is added in the layout, so scan_out leaves the reference and the netlist.
# Register arrays are named as synthesis names them (--names slang), so that
# every register pairs by name.
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done
if ! (cd "$root" && $synthesis_tool ref --top pimd --names slang "${lib_options[@]}" --remove-port scan_out \
        --threads "$threads" -o "$work/reference/pimd.v" --findings "$work/reference/findings.txt" \
        "${rtl[@]}") > "$work/reference/ref.log" 2>&1; then
    cat "$work/reference/ref.log" >&2
    echo "EQUIVALENCE FAIL: no reference" >&2
    exit 1
fi
if grep -q '^stop' "$work/reference/findings.txt"; then
    grep '^stop' "$work/reference/findings.txt" >&2
    echo "EQUIVALENCE FAIL: the reference was stopped" >&2
    exit 1
fi

# Netlist copy without scan_out
python3 - "$netlist" "$work/netlist/pimd.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = text[:header_end]
opening = header.index("(") + 1
ports = [port.strip() for port in header[opening:].split(",")]
if "scan_out" not in ports:
    sys.exit("EQUIVALENCE FAIL: the netlist has no port scan_out")
ports.remove("scan_out")
text = header[:opening] + ",\n    ".join(ports) + text[header_end:]
text, count = re.subn(r"^\s*output\s*\[3:0\]\s*scan_out\s*;", " wire [3:0] scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("EQUIVALENCE FAIL: no declaration of scan_out in the netlist")
open(sys.argv[2], "w").write(text)
EOF

# Job
# Both clocks are listed. With two clocks the control rule is off, so glitches and
# crossings go unchecked here. Scan is held off, and test_mode low, which is the
# functional mode that the RTL describes.
lib_list=$(printf "'%s', " "${libs[@]}")
# EQUIVALENCE_CLOCK_GATES=as_enables takes each library clock gate of the netlist
# as its registers' enable, for a reference without those gates.
gate_line=
case $clock_gates in
    "") ;;
    as_enables) gate_line="clock_gates: as_enables" ;;
    *) echo "EQUIVALENCE FAIL: EQUIVALENCE_CLOCK_GATES=$clock_gates is not as_enables" >&2; exit 1 ;;
esac
# EQUIVALENCE_RESET="NAME=VALUE ..." starts both designs from that reset, held
# for EQUIVALENCE_RESET_CYCLES clock ticks.
reset_lines=
if [[ -n $reset ]]; then
    entries=
    for pair in $reset; do
        [[ $pair =~ ^([A-Za-z_][A-Za-z0-9_]*)=([01])$ ]] \
            || { echo "EQUIVALENCE FAIL: EQUIVALENCE_RESET entry $pair is not NAME=0 or NAME=1" >&2; exit 1; }
        entries+="${BASH_REMATCH[1]}: ${BASH_REMATCH[2]}, "
    done
    [[ $reset_cycles =~ ^[1-9][0-9]*$ ]] \
        || { echo "EQUIVALENCE FAIL: EQUIVALENCE_RESET_CYCLES=$reset_cycles is not a count" >&2; exit 1; }
    reset_lines="reset: {${entries%, }}
reset_cycles: $reset_cycles"
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['reference/pimd.v', 'reference/pimd.v.boxes']
  - ['netlist/pimd.v', 'reference/pimd.v.boxes']
verilog_design1_top: 'pimd'
verilog_design2_top: 'pimd'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
${gate_line}
${reset_lines}
EOF

# Proof
status=0
(cd "$work" && $equivalence_tool --config job.yaml) > "$work/run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "equivalence: $seconds s, exit $status" >> "$work/run.log"
grep -E 'Verdict|error|refused' "$work/run.log" | tail -5 || true

# Only exit 0 passes: 1 is a difference, 2 no answer, 3 to 5 a refused input or a crash.
if [[ $status -ne 0 ]] || ! grep -q 'Verdict: EQUIVALENT' "$work/run.log"; then
    echo "EQUIVALENCE FAIL: exit $status after $seconds s, see $work/run.log" >&2
    exit 1
fi
echo "netlist equals the RTL ($seconds s, $work/run.log)"
