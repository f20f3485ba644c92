#!/bin/bash
# Timing ECO rounds on the routed database until every corner and mode is clean, or the last round fails
set -euo pipefail

run() {
    openroad -exit -no_init -threads "$NUM_THREADS" "$@"
}

rounds=$(sed -n 's/^set eco_rounds //p' "$FLOW_DIR/$DESIGN/setup.tcl")
test -n "$rounds"

# Each corner and mode in a session of its own, as sign-off times them, side by side
check_all() {
    local pids=() clean=1 corner mode pid
    for corner in SS TT FF; do
        for mode in func shift; do
            CORNER=$corner MODE=$mode STAGE=5_3_eco openroad -exit -no_init -threads 1 "$FLOW_DIR/lib/timing_check.tcl" \
                > "$BUILD/logs/5_3_check_${corner}_$mode.log" 2>&1 &
            pids+=($!)
        done
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || clean=0
    done
    cat "$BUILD"/logs/5_3_check_*.log | grep -E "^timing_check|ERROR" || clean=0
    [ $clean = 1 ]
}

rm -f "$BUILD/reports/5_3_eco_missed.txt"
STAGE=5_2_route run "$FLOW_DIR/lib/extract.tcl"
for round in $(seq 1 "$rounds"); do
    ECO_ROUND=$round ECO_MODE=func run "$FLOW_DIR/lib/timing_eco.tcl"
    ECO_ROUND=$round ECO_MODE=shift run "$FLOW_DIR/lib/timing_eco.tcl"
    STAGE=5_3_eco run "$FLOW_DIR/lib/extract.tcl"

    if check_all; then
        echo "5_3_eco: clean after $round round(s)"
        exit 0
    fi
    # Setup misses that the route left are closed by swaps on the routed wires, and checked again.
    if grep -h -E "^timing_check" "$BUILD"/logs/5_3_check_*.log | grep -q -E "setup -"; then
        SWAP_STEP=setup run "$FLOW_DIR/lib/timing_swap.tcl"
        SWAP_STEP=hold run "$FLOW_DIR/lib/timing_swap.tcl"
        if check_all; then
            echo "5_3_eco: clean after $round round(s) and threshold-voltage swaps"
            exit 0
        fi
    fi
done
# Hold rounds: when the checks miss hold alone (setup met, no slew, capacitance or clock-pin miss), hold is
# repaired without any resizing, and the signal nets are routed again.
hold_rounds=$(sed -n 's/^set eco_hold_rounds //p' "$FLOW_DIR/$DESIGN/setup.tcl")
test -n "$hold_rounds"
for extra in $(seq 1 "$hold_rounds"); do
    lines=$(grep -h -E "^timing_check" "$BUILD"/logs/5_3_check_*.log)
    if [ "$(echo "$lines" | wc -l)" != 6 ] || echo "$lines" | grep -q -E "setup -|[1-9][0-9]* slew|[1-9][0-9]* capacitance"; then
        break
    fi
    if grep -h "ERROR" "$BUILD"/logs/5_3_check_*.log | grep -v -q "misses timing"; then
        break
    fi
    if echo "$lines" | grep -E "^timing_check 5_3_eco TT " | grep -q -E "clock-pin slew ([6-9][0-9]|[1-9][0-9][0-9])\."; then
        break
    fi
    round=$((rounds + extra))
    ECO_ROUND=$round ECO_MODE=func ECO_HOLD_ONLY=1 run "$FLOW_DIR/lib/timing_eco.tcl"
    ECO_ROUND=$round ECO_MODE=shift run "$FLOW_DIR/lib/timing_eco.tcl"
    STAGE=5_3_eco run "$FLOW_DIR/lib/extract.tcl"
    if check_all; then
        echo "5_3_eco: clean after $rounds round(s) and $extra hold round(s)"
        exit 0
    fi
    if grep -h -E "^timing_check" "$BUILD"/logs/5_3_check_*.log | grep -q -E "setup -"; then
        SWAP_STEP=setup run "$FLOW_DIR/lib/timing_swap.tcl"
        SWAP_STEP=hold run "$FLOW_DIR/lib/timing_swap.tcl"
        if check_all; then
            echo "5_3_eco: clean after $rounds round(s), $extra hold round(s) and threshold-voltage swaps"
            exit 0
        fi
    fi
done
echo "5_3_eco: timing still missed after $rounds rounds" >&2
if [ "${ECO_KEEP_MISSES:-0}" = 1 ]; then
    { echo "5_3_eco: timing still missed after $rounds rounds; the database is kept for sign-off to judge"
      grep -h -E "^timing_check" "$BUILD"/logs/5_3_check_*.log; } > "$BUILD/reports/5_3_eco_missed.txt"
    cat "$BUILD/reports/5_3_eco_missed.txt"
    exit 0
fi
exit 1
