#!/bin/bash
# Unknown-value check of the RTL after reset
#
# Usage: scripts/xcheck.sh OUT_DIR RTL_FILE...
set -uo pipefail

out_dir=$1
shift
mkdir -p "$out_dir"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
log=$out_dir/xcheck.log

fail() {
    echo "xcheck: FAIL $*"
    exit 1
}

# List the SRAM models, the RTL and the testbench
{
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for size in 256x16 256x32 256x64; do
        echo "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
    done
    for file in "$@"; do
        [ -f "$file" ] || fail "no RTL file $file"
        realpath "$file"
    done
    realpath tests/xcheck_tb.sv
} > "$out_dir/xcheck.f"
echo "xcheck: $# RTL files, log $log"

# Run with a time limit, so that a hung run fails
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
timeout 600 $SIM_RUN xcheck_tb "$out_dir/xcheck.f" > "$log" 2>&1
status=$?
grep -E "^xcheck:|ERROR|error" "$log" | sed 's/^/  /'

[ $status -ne 124 ] || fail "simulation ran past 600 s"
summary=$(grep -E "^xcheck: [0-9]+ signals checked" "$log") || fail "no summary in $log (exit status $status)"
grep -q "^xcheck: done" "$log" || fail "the run did not finish (exit status $status)"
unknown=$(echo "$summary" | sed -E 's/.*, ([0-9]+) ever unknown/\1/')
[ "$unknown" = 0 ] || fail "$unknown control outputs unknown after reset"
[ $status -eq 0 ] || fail "simulator exit status $status"
echo "xcheck: PASS, $(echo "$summary" | sed 's/^xcheck: //')"
