#!/bin/sh
# Run one generated checker and judge its result
#
# usage: run_checker.sh pass|fail CHECKER SECONDS [EXPECTED-MESSAGE]

mode=$1
checker=$2
limit=$3
expected=$4
log=$checker.log
name=$(basename "$checker")

if [ ! -x "$checker" ]; then
    echo "FAIL $name: no checker at $checker"
    exit 1
fi
if [ "$mode" = fail ] && [ -z "$expected" ]; then
    echo "FAIL $name: no expected counterexample given"
    exit 1
fi

echo "checking $name (limit ${limit}s)"
start=$(date +%s)
timeout "$limit" "$checker" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//')

# A time-out, a crash or a missing summary is never a pass
if [ "$status" -eq 124 ]; then
    echo "FAIL $name: did not finish within ${limit}s (log $log)"
    exit 1
fi
if [ -z "$explored" ]; then
    echo "FAIL $name: exit status $status and no state-space summary (log $log)"
    exit 1
fi

case $mode in
pass)
    if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
        grep -E 'failed|error' "$log" | grep -v '^[[:space:]]*thread' | head -5
        echo "FAIL $name: error found, $explored (log $log)"
        exit 1
    fi
    echo "PASS $name: no error, $explored, ${seconds}s wall"
    ;;
fail)
    if [ "$status" -ne 1 ] || ! grep -qF "$expected" "$log"; then
        grep -E 'failed|error' "$log" | grep -v '^[[:space:]]*thread' | head -5
        echo "FAIL $name: expected counterexample \"$expected\" not found (log $log)"
        exit 1
    fi
    echo "PASS $name: counterexample \"$expected\" found, $explored, ${seconds}s wall"
    ;;
*)
    echo "FAIL $name: unknown mode $mode"
    exit 1
    ;;
esac
touch "$checker.$mode"
