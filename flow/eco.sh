#!/bin/bash
# ECO loop on the final database: each round is one session of flow/eco.tcl
# on the previous round's routed and extracted database. The loop stops
# after a round that touched no net, or one that gained nothing on the
# functional slack.
set -eo pipefail
build=${BUILD_DIR:-build/eqp}
rounds=${ECO_ROUNDS:-3}
openroad="openroad -exit -no_init"

figure() {
    awk -v corner="$2" -v field="$3" '$1 == corner && $2 == "setup" { print (field == "setup" ? $3 : $8) }' "$1"
}

input=$build/final
previous=""
for round in $(seq 1 "$rounds"); do
    output=$build/eco_$round
    echo "eco round $round"
    ECO_INPUT=$input ECO_OUTPUT=$output $openroad flow/eco.tcl
    input=$output
    report=$build/reports/eco_$round.txt
    grep "" "$report"

    if grep -qx "nets rerouted 0" "$report"; then
        echo "eco: round $round touched no net"
        break
    fi
    setup=$(figure "$report" slow setup)
    hold=$(figure "$report" slow hold)
    if [ -n "$previous" ] && awk -v s="$setup" -v h="$hold" -v p="$previous" \
        'BEGIN { split(p, v, " "); exit !(s < v[1] + 0.005 && h < v[2] + 0.005) }'; then
        echo "eco: round $round gained nothing on slack ($setup, $hold against $previous)"
        break
    fi
    previous="$setup $hold"
done

# the last session's results are the ECO's
for suffix in .odb .def .v .spef _slow.spef _fast.spef; do
    cp "$input$suffix" "$build/eco$suffix"
done
cp "$build/reports/$(basename "$input").txt" "$build/reports/eco.txt"
