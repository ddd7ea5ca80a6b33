#!/usr/bin/env bash
# usage: model/murphi/run.sh [--variants] [BUILD_DIR]
set -u

here=$(cd "$(dirname "$0")" && pwd)
variants=0
if [ "${1:-}" = "--variants" ]; then
    variants=1
    shift
fi
build=${1:-$here/../../build/model}
threads=${THREADS:-4}
limit=${MODEL_SECONDS:-300}

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL: $tool not found (apt-get install -y rumur)"
        exit 1
    fi
done
mkdir -p "$build"

passed=0
failed=0

# build and run one model; expect "pass", or "error" for a counterexample
check() {
    local name=$1
    local source=$2
    local expect=$3
    local log=$build/$name.log

    if ! rumur --threads "$threads" --deadlock-detection stuck \
            --output "$build/$name.c" "$source" >"$log" 2>&1; then
        echo "FAIL: $name does not translate, see $log"
        failed=$((failed + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >>"$log" 2>&1; then
        echo "FAIL: $name does not compile, see $log"
        failed=$((failed + 1))
        return
    fi

    local start=$SECONDS
    timeout "$limit" "$build/$name" >"$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)

    if [ "$status" -eq 124 ]; then
        echo "FAIL: $name ran past ${limit} s"
        failed=$((failed + 1))
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
            echo "PASS: $name, $states in ${seconds} s"
            passed=$((passed + 1))
        else
            echo "FAIL: $name: $(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//'), see $log"
            failed=$((failed + 1))
        fi
    else
        local found
        found=$(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
        if [ "$status" -ne 0 ] && [ -n "$found" ]; then
            echo "PASS: $name finds: $found"
            passed=$((passed + 1))
        else
            echo "FAIL: $name finds no counterexample, see $log"
            failed=$((failed + 1))
        fi
    fi
}

check handoff "$here/handoff.m" pass
check dictionary "$here/dictionary.m" pass

# every earlier form of the design must still give a counterexample, so the
# models keep the power to find them; the search may report any one of them
variant() {
    local model=$1
    local constant=$2
    local source=$build/${model}_$constant.m

    sed "s/^  $constant: true;/  $constant: false;/" "$here/$model.m" >"$source"
    if ! grep -q "^  $constant: false;" "$source"; then
        echo "FAIL: $model has no constant $constant"
        failed=$((failed + 1))
        return
    fi
    check "${model}_$constant" "$source" error
}

if [ "$variants" -eq 1 ]; then
    variant handoff GATE_HOLDS_HANDSHAKE
    variant handoff LOAD_AT_ANY_EDGE
    variant handoff DIV_SYNC_AFTER_RESET
    variant dictionary FORWARD_BOTH_WAYS
    variant dictionary CANCEL_W_AT_RESTART
    variant dictionary BYPASS_FROM_W
    variant dictionary CREDIT_COUNTS_H
    variant dictionary GATE_HOLDS_PIPELINE
    variant dictionary RESTART_SEES_EMPTY_SET
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
