#!/bin/bash
# ECO loop on the final database: each round is one session of flow/eco.tcl
# on the previous round's routed and extracted database. The loop stops
# after a round that touched no net, or one that gained nothing on the worst
# slack of any scene.
set -eo pipefail
build=${BUILD_DIR:-build/eqp}
rounds=${ECO_ROUNDS:-3}
openroad="openroad -exit -no_init"

# A round is scored by the sum of its negative figures on the routed line,
# setup and hold of the functional and test scenes, so that a round which
# fixes test-mode hold counts even while functional setup stays the worst.
# Between rounds of equal score, fewer open electrical items decide: antenna
# violations and pins near the kit's slew limits, counted together. A round
# whose route left violations is never taken over one whose route left none,
# whatever its score: a short or a spacing fault cannot be signed off, and a
# round that clears the last slew pins can leave one.
score() {
    awk '$1 == "routed" {
        score = 0
        for (i = 2; i < NF; i++) {
            if ($i == "setup" || $i == "hold") {
                value = $(i + 1)
                sub(/,$/, "", value)
                if (value + 0 < 0) score += value
            }
        }
        printf "%.3f\n", score
    }' "$1"
}

input=$build/final
best=""
best_score=""
best_antennas=""
best_violations=""
for round in $(seq 1 "$rounds"); do
    output=$build/eco_$round
    echo "eco round $round"
    ECO_INPUT=$input ECO_OUTPUT=$output $openroad flow/eco.tcl
    input=$output
    report=$build/reports/eco_$round.txt
    grep "" "$report"

    round_score=$(score "$report")
    if [ -z "$round_score" ]; then
        echo "eco: no routed line in $report"
        exit 1
    fi
    antennas=$(awk '$1 == "antenna" && $2 == "violations" { print $3 }' "$report")
    slew_pins=$(awk '/^slew pins near the kit.s limits/ { print $(NF - 1) }' "$report")
    violations=$(awk '$1 == "router" && $2 == "violations" { print $3 }' "$report")
    if [ -z "$antennas" ] || [ -z "$slew_pins" ] || ! [[ "$violations" =~ ^[0-9]+$ ]]; then
        echo "eco: no antenna, slew pin or router violation count in $report"
        exit 1
    fi
    round_antennas=$((antennas + slew_pins))
    routed_clean=$((violations == 0 ? 1 : 0))
    if [ -z "$best" ] || awk -v r="$round_score" -v b="$best_score" -v ra="$round_antennas" -v ba="$best_antennas" \
        -v rc="$routed_clean" -v bc="$((best_violations == 0 ? 1 : 0))" \
        'BEGIN { exit !(rc > bc || (rc == bc && (r > b + 0.005 || (r > b - 0.005 && ra + 0 < ba + 0)))) }'; then
        best=$output
        best_score=$round_score
        best_antennas=$round_antennas
        best_violations=$violations
    else
        echo "eco: round $round gained nothing (score $round_score ns and $violations router violations against $best_score ns and $best_violations)"
        break
    fi
    if grep -qx "nets rerouted 0" "$report"; then
        echo "eco: round $round touched no net"
        break
    fi
    # A round with every figure met and nothing open leaves a further round
    # nothing to gain.
    if awk -v r="$round_score" -v a="$round_antennas" -v v="$violations" 'BEGIN { exit !(r >= 0 && a == 0 && v == 0) }'; then
        echo "eco: round $round met every figure with nothing open"
        break
    fi
done

# A round that made things worse is dropped, and the best round's results
# are the ECO's.
echo "eco: results of $(basename "$best"), score $best_score ns"
for suffix in .odb .def .v .spef _slow.spef _fast.spef; do
    cp "$best$suffix" "$build/eco$suffix"
done
cp "$build/reports/$(basename "$best").txt" "$build/reports/eco.txt"
