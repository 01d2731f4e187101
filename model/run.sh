#!/usr/bin/env bash
# builds and checks the protocol models with rumur; exits non-zero on any error,
# deadlock, failed liveness property, unreached cover or time-out
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-900}
models=${*:-tag_life merge_pipeline credit_hold}

if ! command -v rumur >/dev/null 2>&1; then
    echo "model: rumur not found (Debian package rumur)" >&2
    exit 1
fi
mkdir -p "$build" || exit 1

status=0
for name in $models; do
    source=$root/model/$name.m
    log=$build/$name.log

    # the credit-hold model is a cycle model in Python, judged by its exit status and its verdict line
    if [ -f "$root/model/$name.py" ]; then
        start=$(date +%s)
        timeout "$limit" python3 "$root/model/$name.py" >"$log" 2>&1
        code=$?
        seconds=$(( $(date +%s) - start ))
        if [ "$code" -eq 124 ]; then
            result="TIME-OUT after ${limit} s"
        elif [ "$code" -eq 0 ] && grep -q "^$name: PASS" "$log"; then
            result="PASS ($(grep -m 1 "^$name (" "$log" | sed 's/^[^:]*: //'))"
        else
            result="FAIL ($(grep -m 1 '^FAIL\|Error\|^credit_hold: FAIL' "$log" | tr -s ' \t\n' ' '))"
        fi
        echo "$name: ${seconds} s, $result"
        case $result in PASS*) ;; *) status=1 ;; esac
        continue
    fi
    if [ ! -f "$source" ]; then
        echo "$name: no such model" >&2
        status=1
        continue
    fi

    # the pipeline model fits in memory unpacked, which runs about twice as fast
    pack=on
    [ "$name" = merge_pipeline ] && pack=off

    if ! rumur --threads "$threads" --pack-state "$pack" --output "$build/$name.c" "$source" >"$log" 2>&1; then
        echo "$name: FAIL (rumur could not generate the verifier, see $log)"
        status=1
        continue
    fi
    if ! gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >>"$log" 2>&1; then
        echo "$name: FAIL (verifier did not compile, see $log)"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$build/$name" >"$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

    if [ "$code" -eq 124 ]; then
        result="TIME-OUT after ${limit} s"
    elif [ "$code" -eq 0 ] && grep -q "No error found" "$log"; then
        result=PASS
    else
        result="FAIL ($(grep -m 1 -A 2 'error trace for\|not hit\|deadlock' "$log" | tr -s ' \t\n' ' '))"
    fi

    echo "$name: ${states:-?} states, ${seconds} s, $result"
    [ "$result" = PASS ] || status=1
done

exit $status
