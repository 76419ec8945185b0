#!/bin/bash
# Equivalence job for one level's netlist
#
# Usage: tools/eqcheck_job.sh LEVEL NETLIST WORK_DIR RTL_FILES...
# Writes WORK_DIR/in/{ref.v,net.v} and WORK_DIR/job.yaml, then runs the
# check from WORK_DIR.
set -euo pipefail

level=$1
netlist=$2
# eqcheck refuses paths through a symbolic link, and build/ is one
work=$(realpath -m "$3")
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work/in"

echo "eqcheck: $level, $netlist, in $work"

libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $SRAM_MACROS; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# The partition is a black box at the top
boxes=()
clocks="[clk_core]"
extra=""
if [ "$level" = phasemeter ]; then
    boxes=(--blackbox quadrant)
    clocks="[clk_core, clk_link]"
    # With two clocks the crossings stay unchecked here
    extra="control_rule: off"
fi

# Reference without the scan outputs, which the RTL ties low
echo "eqcheck: writing the reference"
gatesyn ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"

# Netlist copy with scan_out turned into a wire
echo "eqcheck: copying the netlist"
python3 - "$netlist" "$work/in/net.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(");") + 2
ports = [name.strip() for name in text[text.index("(") + 1:end - 2].split(",")]
header = text[:text.index("(") + 1] + ",\n    ".join(name for name in ports if name != "scan_out") + ");"
body = re.sub(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text[end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(header + body)
EDIT

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: 1200
threads: ${THREADS:-4}
report_json: 'report.json'
$extra
JOB

echo "eqcheck: running"
cd "$work"
status=0
eqcheck --config job.yaml | tee run.log || status=$?

# List the gates that the checker suspects, then the verdict
sed -n 's/.*diagnosis: suspect: \([^ ]*\) .*/equivalence: suspect \1/p' run.log
if [ "$status" -eq 0 ]; then
    echo "equivalence: $level PASS"
else
    echo "equivalence: $level FAIL (exit status $status)"
fi
exit "$status"
