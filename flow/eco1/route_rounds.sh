#!/bin/bash
# Usage: flow/eco1/route_rounds.sh PLACED.odb NETS.txt ROUTED.odb WORK_DIR
#
# Routes the ECO's nets with every other net held as special wiring, then checks the spliced
# result with the router's own rule check over the region (check_region.py). The router checks no
# corner spacing against special wiring, so the corner spacing breaks that the check finds are
# mended by patches on the ECO's wires (corner_patch.py) and the region is checked again. The ECO
# nets that a violation still names are routed again in the next round (next_round.py): a new
# cell under the violation moves, when ECO_ROUTE_MOVABLE names the new cells, and its nets go
# again; otherwise the nets go again around a keep-out at the spot. Held nets are never rerouted.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
placed=$(realpath "$1")
nets=$(realpath "$2")
routed=$(realpath -m "$3")
work=$(realpath -m "$4")
# One round by default: on the release database a second round around keep-outs left more
# violations than the first (21 against 14 between an ECO net and another net). make eco1 moves
# cells and allows three.
rounds=${ECO_ROUTE_ROUNDS:-1}
mkdir -p "$work"
rm -f "$routed"

# A round of the detailed router stops after this many iterations; what is left goes to the next
# round with keep-outs.
export DETAILED_ROUTE_END_ITERATION=${ECO_ROUTE_ITERATIONS:-8}
export ECO_ROUTE_KEEPOUTS="$work/keepouts.txt"
# The router's own last count sees held nets as special wiring, whose shapes differ from the
# database's (on the release database it reported 4 spacing and end-of-line violations that the
# spliced database does not have); the region check below and check_eco_route.py decide.
export ECO_ROUTE_ROUTER_VIOLATIONS=report
: > "$ECO_ROUTE_KEEPOUTS"

cp "$placed" "$work/round_1.odb"
cp "$nets" "$work/round_1_nets.txt"
cp "$nets" "$work/routed_nets.txt"
for round in $(seq 1 "$rounds"); do
    echo "[eco-route] round $round: $(wc -l < "$work/round_${round}_nets.txt") nets, $(wc -l < "$ECO_ROUTE_KEEPOUTS") keep-outs"
    status=0
    "$here/route_eco_nets.sh" "$work/round_$round.odb" "$work/round_${round}_nets.txt" "$work/round_${round}_routed.odb" \
        "$work/round_$round" > "$work/round_$round.log" 2>&1 || status=$?
    grep -h "violations by iteration\|violations at the end\|FAIL\|eco-route-check\]\|left to the check" "$work/round_$round.log" \
        | grep -v "^\[eco-route\] FAIL" || true
    if [ ! -s "$work/round_${round}_routed.odb" ]; then
        echo "[eco-route] FAIL: round $round wrote no database"
        exit 1
    fi

    # the router's own check over every ECO net as plain wiring
    openroad -no_init -exit -python "$here/check_region.py" "$work/round_${round}_routed.odb" \
        "$work/routed_nets.txt" "$work/round_$round/region.rpt" > "$work/round_$round/region.log" 2>&1 \
        || { tail -n 20 "$work/round_$round/region.log"; exit 1; }
    grep -h "^ECO region check" "$work/round_$round/region.log"

    # Corner spacing breaks mended by patches on the ECO's wires, then checked again; a patch can
    # leave a new corner beside it, so up to three passes
    cp "$work/round_${round}_routed.odb" "$work/round_${round}_patched.odb"
    cp "$work/round_$round/region.rpt" "$work/round_$round/region_patched.rpt"
    for pass in 1 2 3; do
        grep -q "Corner Spacing" "$work/round_$round/region_patched.rpt" || break
        openroad -no_init -exit -python "$here/corner_patch.py" "$work/round_${round}_patched.odb" \
            "$work/round_$round/region_patched.rpt" "$work/routed_nets.txt" "$work/round_${round}_patched.odb" \
            > "$work/round_$round/patch_$pass.log" 2>&1 || { tail -n 20 "$work/round_$round/patch_$pass.log"; exit 1; }
        grep -h "^ECO corner patches: [0-9]" "$work/round_$round/patch_$pass.log"
        openroad -no_init -exit -python "$here/check_region.py" "$work/round_${round}_patched.odb" \
            "$work/routed_nets.txt" "$work/round_$round/region_patched.rpt" > "$work/round_$round/region_patched.log" 2>&1 \
            || { tail -n 20 "$work/round_$round/region_patched.log"; exit 1; }
        grep -h "^ECO region check" "$work/round_$round/region_patched.log" \
            | sed "s/^ECO region check/ECO region check after patch pass $pass/"
        grep -q "^ECO corner patches: 0 added" "$work/round_$round/patch_$pass.log" && break
    done

    cp "$work/round_$round/region_patched.rpt" "$work/round_$round/conflicts.rpt"
    [ -f "$work/round_$round/check_conflicts.rpt" ] && cat "$work/round_$round/check_conflicts.rpt" >> "$work/round_$round/conflicts.rpt"
    next=$((round + 1))
    next_status=0
    openroad -no_init -exit -python "$here/next_round.py" "$work/round_${round}_patched.odb" \
        "$work/round_$round/conflicts.rpt" "$work/routed_nets.txt" "$work/round_${next}_nets.txt" \
        "$work/round_$next.odb" "$ECO_ROUTE_KEEPOUTS" > "$work/round_$round/next.log" 2>&1 || next_status=$?
    grep -h "^ECO next round" "$work/round_$round/next.log" || { tail -n 20 "$work/round_$round/next.log"; exit 1; }
    if [ "$next_status" -eq 3 ] && [ "$status" -eq 0 ]; then
        # the round's own checks once more on its patched result
        openroad -threads 4 -no_init -exit -python "$here/check_eco_route.py" "$work/round_$round.odb" \
            "$work/round_${round}_patched.odb" "$work/round_${round}_nets.txt" --work "$work/round_$round" \
            > "$work/round_$round/check_patched.log" 2>&1 || status=$?
        grep -h "eco-route-check\]" "$work/round_$round/check_patched.log" | sed "s/^/after the patches: /"
        if [ "$status" -ne 0 ]; then
            tail -n 20 "$work/round_$round/check_patched.log"
            echo "[eco-route] FAIL: the patched result of round $round fails the route check"
            exit 1
        fi
        cp "$work/round_${round}_patched.odb" "$routed"
        echo "[eco-route] PASS in round $round"
        exit 0
    fi
    if [ "$next_status" -ne 0 ]; then
        echo "[eco-route] FAIL: round $round failed and left no ECO net to route again"
        exit 1
    fi
    left=0
    [ "$next_status" -eq 3 ] || left=$(grep -c . "$work/round_${next}_nets.txt")
    if [ -z "${best_left:-}" ] || [ "$left" -lt "$best_left" ]; then
        best_left=$left
        best_round=$round
    fi
done
# The rounds are spent: the round whose check named the fewest ECO nets is the result, and its
# remaining violations stay open for sign-off's routing check to judge. The stage says so and
# keeps the report beside the database.
cp "$work/round_${best_round}_patched.odb" "$routed"
cp "$work/round_$best_round/conflicts.rpt" "$(dirname "$routed")/eco_route_open.rpt"
echo "[eco-route] OPEN: after $rounds rounds, round $best_round is kept; its region check names $best_left ECO nets" \
    "in violations with another net (eco_route_open.rpt)"
exit 0
