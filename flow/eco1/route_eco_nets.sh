#!/bin/bash
# Usage: flow/eco1/route_eco_nets.sh INPUT.odb NETS.txt OUTPUT.odb [WORK_DIR]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
input=$(realpath "$1")
nets=$(realpath "$2")
output=$(realpath -m "$3")
work=$(realpath -m "${4:-${output%.odb}_work}")
mkdir -p "$work"

# Platform settings as the flow sees them
settings=$(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$work/orfs" \
    print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-FASTROUTE_TCL \
    print-MIN_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER print-MAX_ROUTING_LAYER \
    print-DETAILED_ROUTE_END_ITERATION print-VIA_IN_PIN_MIN_LAYER print-VIA_IN_PIN_MAX_LAYER \
    print-dbProcessNode print-OR_SEED print-OR_K print-DISABLE_VIA_GEN)
while IFS= read -r line; do
    name=${line%%:*}
    value=$(echo "${line#*:}" | xargs)
    export "$name=$value"
done <<< "$settings"

# The router's thread count is fixed, so that a run repeats exactly.
threads=${ECO_ROUTE_THREADS:-8}
/usr/bin/time -v -o "$work/route.time" \
    openroad -threads "$threads" -no_init -exit -python "$here/route_eco_nets.py" \
    --threads "$threads" --work "$work" "$input" "$nets" "$output" 2>&1 | tee "$work/route.log"
route_status=${PIPESTATUS[0]}
grep -E "Elapsed|Maximum resident" "$work/route.time"
[ "$route_status" -eq 0 ] || exit "$route_status"

openroad -threads 4 -no_init -exit -python "$here/check_eco_route.py" \
    "$input" "$output" "$nets" --work "$work" 2>&1 | tee "$work/check.log"
exit "${PIPESTATUS[0]}"
