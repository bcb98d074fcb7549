#!/bin/bash
# Usage: flow/eco1/route_test.sh WORK_DIR
#
# Test of the ECO routing method on the platform's small design gcd: the stock flow to a routed
# database, the wires of 200 of its 425 signal nets destroyed (strip_nets.py, seed 1), those nets
# routed again with the other nets held in each of the two ways (ECO_ROUTE_HOLD plain and
# special), then for each the router's rule check over the spliced result (check_region.py) and
# the comparison with the input (check_eco_route.py). The stripped database's own check gives the
# violations that were there before. About ten minutes with four threads.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=$(realpath -m "$1")
design=$FLOW_HOME/designs/asap7/gcd/config.mk
mkdir -p "$work"

make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$design" WORK_HOME="$work/flow" NUM_CORES=4 \
    > "$work/flow.log" 2>&1 || { tail -n 20 "$work/flow.log"; exit 1; }
routed=$work/flow/results/asap7/gcd/base/6_final.odb

openroad -no_init -exit -python "$here/strip_nets.py" "$routed" "$work/stripped.odb" "$work/nets.txt" \
    --prefix "" --count 200 --seed 1 > "$work/strip.log" 2>&1 || { tail -n 20 "$work/strip.log"; exit 1; }
tail -n 1 "$work/strip.log"
openroad -no_init -exit -python "$here/check_region.py" "$routed" "$work/nets.txt" "$work/before.rpt" \
    2>&1 | grep "^ECO region check" | sed 's/^/before: /'

# The platform's settings for gcd, as route_eco_nets.sh takes them for this design
settings=$(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$design" WORK_HOME="$work/flow" \
    print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-FASTROUTE_TCL \
    print-MIN_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER print-MAX_ROUTING_LAYER \
    print-VIA_IN_PIN_MIN_LAYER print-VIA_IN_PIN_MAX_LAYER print-dbProcessNode print-OR_SEED \
    print-OR_K print-DISABLE_VIA_GEN)
while IFS= read -r line; do
    name=${line%%:*}
    value=$(echo "${line#*:}" | xargs)
    export "$name=$value"
done <<< "$settings"
export DETAILED_ROUTE_END_ITERATION=8

for hold in plain special; do
    out=$work/$hold
    mkdir -p "$out"
    status=0
    ECO_ROUTE_HOLD=$hold openroad -threads 4 -no_init -exit -python "$here/route_eco_nets.py" \
        --work "$out" "$work/stripped.odb" "$work/nets.txt" "$out/routed.odb" > "$out/route.log" 2>&1 \
        || status=$?
    grep -E "held wires changed|violations at the end|run time" "$out/route.log" | sed "s/^/$hold: /"
    [ -s "$out/routed.odb" ] || { echo "$hold: no routed database (exit $status)"; continue; }
    openroad -no_init -exit -python "$here/check_region.py" "$out/routed.odb" "$work/nets.txt" \
        "$out/region.rpt" 2>&1 | grep "^ECO region check" | sed "s/^/$hold: /"
    grep "violation type" "$out/region.rpt" | sort | uniq -c | sed "s/^/$hold: /"
    openroad -threads 4 -no_init -exit -python "$here/check_eco_route.py" "$work/stripped.odb" \
        "$out/routed.odb" "$work/nets.txt" --work "$out" > "$out/check.log" 2>&1 || true
    grep -E "^  (PASS|FAIL|INFO)|eco-route-check" "$out/check.log" | sed "s/^/$hold: /"
done
