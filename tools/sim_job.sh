#!/bin/bash
# Simulation job
#
# Usage: tools/sim_job.sh TOP FILE_LIST [+PLUSARG...]
# Runs the simulator in four states on the files that FILE_LIST names, with
# the kit's cell models and without their specify blocks. Exits 1 on $error,
# a failed assertion or a compile error.
set -euo pipefail

top=$1
file_list=$2
shift 2

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
echo "sim: $top from $file_list"
exec poppy sim -nospecify --threads "${SIM_THREADS:-4}" --seed 1 --top "$top" \
    "$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v" -f "$file_list" "$@"
