#!/bin/bash
# Timing ECO rounds on the routed database until every corner and mode is clean, or the last round fails
set -euo pipefail

run() {
    openroad -exit -no_init -threads "$NUM_THREADS" "$@"
}

rounds=$(sed -n 's/^set eco_rounds //p' "$FLOW_DIR/$DESIGN/setup.tcl")
test -n "$rounds"

# Each corner and mode of a stage ($1, the ECO's by default) in a session of its own, as sign-off times
# them, side by side
check_all() {
    local pids=() clean=1 corner mode pid stage=${1:-5_3_eco}
    for corner in SS TT FF; do
        for mode in func shift; do
            CORNER=$corner MODE=$mode STAGE=$stage openroad -exit -no_init -threads 1 "$FLOW_DIR/lib/timing_check.tcl" \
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

# One round (ECO_ROUND $1), whose route ends with extraction, then the checks. Setup misses that the route
# left are closed by swaps on the routed wires and checked again. It returns 0 when every check is clean and
# 1 when one misses, and the script stops when a session fails (set -e does not hold inside a condition).
# A later round routes only its changes; when one of its sessions fails, the round runs again from the
# same input with every signal net routed again (ECO_FULL=1), as the first round is, and its log says so.
eco_round() {
    if ! { ECO_ROUND=$1 ECO_MODE=func run "$FLOW_DIR/lib/timing_eco.tcl" &&
           ECO_ROUND=$1 ECO_MODE=shift run "$FLOW_DIR/lib/timing_eco.tcl"; }; then
        [ "$1" -gt 1 ] || exit 1
        echo "5_3_eco: a session of round $1, routed incrementally, failed; the round runs again with every signal net routed again"
        ECO_FULL=1 ECO_ROUND=$1 ECO_MODE=func run "$FLOW_DIR/lib/timing_eco.tcl" || exit 1
        ECO_FULL=1 ECO_ROUND=$1 ECO_MODE=shift run "$FLOW_DIR/lib/timing_eco.tcl" || exit 1
    fi
    checked_with_swaps
}

# The checks, and on a setup miss the swaps and the checks again; 0 when every check is clean
checked_with_swaps() {
    check_all && return 0
    if grep -h -E "^timing_check" "$BUILD"/logs/5_3_check_*.log | grep -q -E "setup -"; then
        SWAP_STEP=setup run "$FLOW_DIR/lib/timing_swap.tcl" || exit 1
        SWAP_STEP=hold run "$FLOW_DIR/lib/timing_swap.tcl" || exit 1
        check_all && return 0
    fi
    return 1
}

# True when the last checks missed hold alone: setup met, no slew, capacitance or clock-pin miss, and no
# error but the checks' own verdicts
hold_alone() {
    local lines
    lines=$(grep -h -E "^timing_check" "$BUILD"/logs/5_3_check_*.log)
    [ "$(echo "$lines" | wc -l)" = 6 ] || return 1
    echo "$lines" | grep -q -E "setup -|[1-9][0-9]* slew|[1-9][0-9]* capacitance" && return 1
    grep -h "ERROR" "$BUILD"/logs/5_3_check_*.log | grep -v -q "misses timing" && return 1
    echo "$lines" | grep -E "^timing_check 5_3_eco TT " | grep -q -E "clock-pin slew ([6-9][0-9]|[1-9][0-9][0-9])\." && return 1
    return 0
}

# Timing misses left after the last round or a port-window mend: the stage fails, or with ECO_KEEP_MISSES=1
# keeps its database for sign-off to judge.
give_up() {
    echo "5_3_eco: $1" >&2
    if [ "${ECO_KEEP_MISSES:-0}" = 1 ]; then
        { echo "5_3_eco: $1; the database is kept for sign-off to judge"
          grep -h -E "^timing_check" "$BUILD"/logs/5_3_check_*.log; } > "$BUILD/reports/5_3_eco_missed.txt"
        cat "$BUILD/reports/5_3_eco_missed.txt"
        exit 0
    fi
    exit 1
}

# The checks again after a change, with the hold ECO when hold alone misses; 0 when clean
clean_again() {
    checked_with_swaps && return 0
    if hold_alone; then
        HOLD_STEP=list run "$FLOW_DIR/lib/hold_eco.tcl" || exit 1
        HOLD_STEP=fix run "$FLOW_DIR/lib/hold_eco.tcl" || exit 1
        checked_with_swaps && return 0
    fi
    return 1
}

# Port registers on the routed database, against the aim inside sign-off's window: each mend is routed,
# extracted and checked, and a last measure fails where a register is still outside the window.
port_window() {
    local attempts attempt
    attempts=$(sed -n 's/^set port_window_attempts //p' "$FLOW_DIR/$DESIGN/setup.tcl")
    test -n "$attempts"
    rm -f "$BUILD/reports/5_3_port_window.txt"
    for attempt in $(seq 1 "$attempts"); do
        rm -f "$BUILD/5_3_port_window.mended"
        PORT_WINDOW_STEP=mend PORT_WINDOW_ATTEMPT=$attempt run "$FLOW_DIR/lib/port_window.tcl"
        [ -f "$BUILD/5_3_port_window.mended" ] || break
        echo "5_3_eco: port registers outside the aim mended, attempt $attempt"
        clean_again || give_up "timing missed after the port window's mend $attempt"
    done
    PORT_WINDOW_STEP=measure PORT_WINDOW_ATTEMPT=$((attempts + 1)) run "$FLOW_DIR/lib/port_window.tcl"
}

finish() {
    echo "5_3_eco: $1"
    port_window
    exit 0
}

rm -f "$BUILD/reports/5_3_eco_missed.txt"
STAGE=5_2_route run "$FLOW_DIR/lib/extract.tcl"
# The checks of the route give the first round its clock nets over the clock-pin slew limit; their misses
# are what the rounds repair.
if check_all 5_2_route; then
    echo "5_3_eco: the route is clean at every corner and mode"
fi
for round in $(seq 1 "$rounds"); do
    if eco_round "$round"; then
        finish "clean after $round round(s)"
    fi
done
# When hold alone misses, the hold ECO buffers the failing endpoints' nets and routes them incrementally.
if hold_alone; then
    HOLD_STEP=list run "$FLOW_DIR/lib/hold_eco.tcl" || exit 1
    HOLD_STEP=fix run "$FLOW_DIR/lib/hold_eco.tcl" || exit 1
    if checked_with_swaps; then
        finish "clean after $rounds round(s) and the hold ECO"
    fi
fi
give_up "timing still missed after $rounds rounds"
