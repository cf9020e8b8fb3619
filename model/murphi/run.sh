#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/model}
mkdir -p "$out"
status=0

# run NAME MODEL EXPECT SETTINGS...
# EXPECT is "pass" or the text of the assertion the run must hit.
run() {
    name=$1
    model=$2
    expect=$3
    shift 3
    : > "$out/$name.sed"
    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        echo "s/^  $key: [^;]*;/  $key: $value;/" >> "$out/$name.sed"
    done
    sed -f "$out/$name.sed" "$here/$model.m" > "$out/$name.m"
    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $key: $value;" "$out/$name.m"; then
            echo "FAIL $name: constant $key not found"
            status=1
            return
        fi
    done

    if ! rumur --threads 4 --deadlock-detection stuck --output "$out/$name.c" "$out/$name.m" \
        || ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
        echo "FAIL $name: does not build"
        status=1
        return
    fi

    start=$(date +%s)
    timeout 300 "$out/$name" > "$out/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)

    if [ "$code" -eq 124 ]; then
        echo "FAIL $name: time-out after $seconds s"
        status=1
    elif [ "$expect" = pass ]; then
        if grep -q "No error found" "$out/$name.log" && [ "$code" -eq 0 ]; then
            echo "PASS $name: $states states, $seconds s"
        else
            echo "FAIL $name: $(grep -m1 -E 'failed|Deadlock|liveness' "$out/$name.log")"
            status=1
        fi
    else
        if grep -q "$expect" "$out/$name.log"; then
            echo "PASS $name: counterexample found ($expect), $states states, $seconds s"
        else
            echo "FAIL $name: expected counterexample not found ($expect)"
            status=1
        fi
    fi
}

# MESSAGE MODEL
run messages_traffic messages pass NUM_REQUESTS=2 SSD_SLOTS=2 CORE_RESETS=0 PCIE_RESETS=1
run messages_core_reset messages pass NUM_REQUESTS=2 SSD_SLOTS=1 CORE_RESETS=1 PCIE_RESETS=0
run messages_resets messages pass NUM_REQUESTS=1 SSD_SLOTS=2 CORE_RESETS=2 PCIE_RESETS=1

# Protocol as first written, kept to show each counterexample is still found
run messages_epoch_cleared messages "PRP list read by a command that does not own it" \
    NUM_REQUESTS=1 CORE_RESETS=1 PCIE_RESETS=1 EPOCH_AT_EVERY_FLUSH=false
run messages_separate_synchronizers messages "SQ crossing replays an entry" \
    NUM_REQUESTS=1 CORE_RESETS=2 PCIE_RESETS=1 PAIRED_HANDSHAKE=false

# PIPELINE MODEL
run pipeline_completions pipeline pass NOC_CREDITS=2 OPERATIONS=false
run pipeline_operations pipeline pass NUM_TAGS=1 NOC_CREDITS=1 MESSAGES=false PCIE_RESETS=0
run pipeline_rate pipeline pass MEASURE=true NOC_CREDITS=8

run pipeline_busy_check pipeline "completion issued twice for one request" \
    NOC_CREDITS=2 OPERATIONS=false CHECK_IN_FLIGHT=false CHECK_ONCE=false
run pipeline_late_check pipeline "context read returns another request" \
    NOC_CREDITS=2 OPERATIONS=false CHECK_ONCE=false

exit $status
