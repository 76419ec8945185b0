#!/bin/bash
# Equivalence of one module between two RTL trees
set -euo pipefail

module=$1
new_rtl=$2
reference_rtl=$3
# eqcheck refuses paths through a symbolic link, and build/ is one
work=$(realpath -m "$4")
budget=${BUDGET_WALL_S:-120}

tools=$(dirname "$(realpath "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mapfile -t new_files < <(find "$new_rtl" -name '*.sv' | sort)
mapfile -t reference_files < <(find "$reference_rtl" -name '*.sv' | sort)
rm -rf "$work" && mkdir -p "$work/in"
began=$(date +%s)

verdict() {
    echo "rtl-equivalence: $module $1 ($(( $(date +%s) - began )) s)"
}

echo "rtl-equivalence: $module, $new_rtl against $reference_rtl, in $work"

# Compare the ports of both releases
if ! { gatesyn ports --top "$module" -o "$work/ports_new.json" "${new_files[@]}" &&
       gatesyn ports --top "$module" -o "$work/ports_reference.json" "${reference_files[@]}"; } > "$work/ports.log" 2>&1; then
    tail -20 "$work/ports.log"
    verdict "FAIL (ports not read)"
    exit 4
fi
if ! python3 - "$module" "$work" <<'PORTS'
import json, sys

module, work = sys.argv[1:]

def ports(release):
    table = json.load(open(f"{work}/ports_{release}.json"))["modules"][module]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in table.items()}

new, reference = ports("new"), ports("reference")
changed = [f"+{name}" for name in new if new[name] != reference.get(name)]
changed += [f"-{name}" for name in reference if reference[name] != new.get(name)]
inputs = [name for name, (direction, _) in new.items() if direction == "input"]
clocks = [name for name in inputs if name == "clk" or name.startswith("clk_") or name.endswith("_clk")]
held = [name for name in ("scan_en", "scan_mode") if name in inputs]
with open(f"{work}/ports.txt", "w") as out:
    out.write(f"changed={' '.join(changed)}\n")
    out.write(f"clocks={', '.join(clocks)}\n")
    out.write(f"held={', '.join(name + ': 0' for name in held)}\n")
PORTS
then
    verdict "FAIL (ports not compared)"
    exit 4
fi
changed=$(sed -n 's/^changed=//p' "$work/ports.txt")
clocks=$(sed -n 's/^clocks=//p' "$work/ports.txt")
held=$(sed -n 's/^held=//p' "$work/ports.txt")

# Hold a reset inactive where RESET_HELD names it
if [ -n "${RESET_HELD:-}" ]; then
    held="${held:+$held, }$RESET_HELD: 1"
fi
if [ -n "$changed" ]; then
    echo "rtl-equivalence: $module ports differ between the releases: $changed"
    [ -n "${PORTS_ONLY:-}" ] || verdict "FAIL (ports differ)"
    exit 10
fi
if [ -n "${PORTS_ONLY:-}" ]; then
    echo "rtl-equivalence: $module ports agree between the releases"
    exit 0
fi
echo "rtl-equivalence: clocks [$clocks], held {$held}"

libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $SRAM_MACROS; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# Write the reference from the earlier release
echo "rtl-equivalence: writing the reference from $reference_rtl"
if ! gatesyn ref --top "$module" "${lib_flags[@]}" -o "$work/in/ref.v" --json "$work/ref.json" \
        --findings "$work/in/findings.txt" "${reference_files[@]}" > "$work/ref.log" 2>&1; then
    tail -20 "$work/ref.log"
    verdict "FAIL (reference)"
    exit 4
fi

# List the reference's register bits by their public names
if ! python3 - "$module" "$work/ref.json" > "$work/registers.txt" <<'REGISTERS'
import json, re, sys

module, path = sys.argv[1:]
design = json.load(open(path))["modules"][module]
owner = {}
for name, net in design["netnames"].items():
    rank = 2 if name.startswith("$") or net.get("hide_name") else 1 if re.fullmatch(r"_\d+_", name) else 0
    width = len(net["bits"])
    for position, bit in enumerate(net["bits"]):
        index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
        choice = (rank, name, index, width)
        if isinstance(bit, int) and (bit not in owner or choice < owner[bit]):
            owner[bit] = choice
for cell in design["cells"].values():
    if re.fullmatch(r"\$\w*(dff|dlatch)\w*", cell["type"]):
        for bit in cell["connections"]["Q"]:
            if bit in owner:
                rank, name, index, width = owner[bit]
                print(name if width == 1 else f"{name}[{index}]")
REGISTERS
then
    verdict "FAIL (registers not listed)"
    exit 4
fi
echo "rtl-equivalence: $(wc -l < "$work/registers.txt") register bits in the reference"

# Synthesize the new module with its submodules
echo "rtl-equivalence: synthesizing $module from $new_rtl"
if ! MODULE=$module MODULE_DIR=$work/in RTL_FILES="${new_files[*]}" REGISTER_LIST=$work/registers.txt \
        gatesyn "$tools/module_synth.tcl" > "$work/synth.log" 2>&1; then
    tail -20 "$work/synth.log"
    verdict "FAIL (synthesis)"
    exit 4
fi
awk '$NF == "sg13g2_slgcp_1" { print "rtl-equivalence: clock gates kept: " $1 }' "$work/synth.log"

# Pair registers by name and take each library clock gate as the enable of
# its flip-flops. The control rule cannot pair a gate that the new RTL
# shares between a register that the old one gated and one that loaded
# through an enable, so it is off, and plain controls bound the candidate's
# clock and reset paths in its place. The kit has no flip-flop with a set
# pin, so a bit that resets to 1 holds its complement behind a clear. The
# gates of release 2.0 also open while the reset is asserted, so the edge
# at which the reset ends must not count, as the reset's recovery timing
# at sign-off ensures (race: hold).
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${lib_list%, }]
registers: paired
polarity: either
golden_x: free
coarse_cells: true
clock_gates: as_enables
control_rule: off
controls: plain
race: hold
hints: ['in/stages']
budget_wall_s: $budget
threads: ${THREADS:-4}
report_json: 'report.json'
JOB
if [ -n "$clocks" ]; then
    echo "clock: [$clocks]" >> "$work/job.yaml"
fi
if [ -n "$held" ]; then
    echo "constants: {$held}" >> "$work/job.yaml"
fi

echo "rtl-equivalence: proving $module"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "diagnosis|Verdict" run.log | sed 's/^.*\[eqcheck\] /rtl-equivalence:   /' || true

if [ "$status" -eq 0 ]; then
    verdict PASS
else
    verdict "FAIL (exit status $status)"
fi
exit "$status"
