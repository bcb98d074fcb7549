#!/bin/bash
# Usage: flow/eco1/route_rounds.sh PLACED.odb NETS.txt ROUTED.odb WORK_DIR
#
# Routes the ECO's nets with every other net held. Where violations are left against held
# wires, the held nets that they touch are released and routed too in the next round.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
placed=$(realpath "$1")
nets=$(realpath "$2")
routed=$(realpath -m "$3")
work=$(realpath -m "$4")
rounds=${ECO_ROUTE_ROUNDS:-4}
mkdir -p "$work"

# A round of the detailed router stops after this many iterations; the held wires cannot move,
# so violations that outlast it stay.
export DETAILED_ROUTE_END_ITERATION=${ECO_ROUTE_ITERATIONS:-8}

cp "$placed" "$work/round_1.odb"
cp "$nets" "$work/round_1_nets.txt"
for round in $(seq 1 "$rounds"); do
    echo "[eco-route] round $round: $(wc -l < "$work/round_${round}_nets.txt") nets"
    if "$here/route_eco_nets.sh" "$work/round_$round.odb" "$work/round_${round}_nets.txt" "$routed" \
            "$work/round_$round" > "$work/round_$round.log" 2>&1; then
        grep -h "^\[eco-route\]\|^  " "$work/round_$round.log" | tail -n 25
        cp "$work/round_${round}_nets.txt" "$work/routed_nets.txt"
        echo "[eco-route] PASS in round $round"
        exit 0
    fi
    grep -h "violations by iteration\|violations at the end\|FAIL" "$work/round_$round.log" | grep -v "^\[eco-route\] FAIL" || true
    # the router's violations and the check's shorts and spacing to held wires
    report="$work/round_$round/conflicts.rpt"
    cat "$work/round_$round/route_drc.rpt" "$work/round_$round/check_conflicts.rpt" > "$report" 2>/dev/null || true
    if [ ! -s "$report" ] || [ "$round" -eq "$rounds" ]; then
        break
    fi
    next=$((round + 1))
    cp "$work/round_${round}_nets.txt" "$work/round_${next}_nets.txt"
    openroad -no_init -exit -python "$here/release_nets.py" "$work/round_$round.odb" "$report" \
        "$work/round_${next}_nets.txt" "$work/round_$next.odb" 2>&1 | grep "^ECO release" || true
    [ -s "$work/round_$next.odb" ] || break
done
rm -f "$routed"
echo "[eco-route] FAIL: violations left after $round rounds"
exit 1
