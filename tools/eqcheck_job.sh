#!/bin/bash
# Equivalence job for one level's placed netlist
#
# Usage: tools/eqcheck_job.sh LEVEL LEVEL_DIR RTL_FILES...
# Writes LEVEL_DIR/eqcheck/in/{ref.v,net.v} and LEVEL_DIR/eqcheck/job.yaml,
# then runs the check from LEVEL_DIR/eqcheck.
set -euo pipefail

level=$1
level_dir=$2
shift 2

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
# eqcheck refuses paths through a symbolic link, and build/ is one
work=$(realpath -m "$level_dir")/eqcheck
mkdir -p "$work/in"

echo "eqcheck: $level, in $work"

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
echo "eqcheck: copying the placed netlist"
python3 - "$level_dir/place.v" "$work/in/net.v" <<'EDIT'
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
report_json: 'report.json'
$extra
JOB

echo "eqcheck: running"
cd "$work"
eqcheck --config job.yaml
