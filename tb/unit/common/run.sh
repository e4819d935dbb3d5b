#!/bin/sh
# Crossing library testbenches under Verilator
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/common}
passed=0
failed=0

build() {
    mkdir -p "$out/$1"
    rm -f "$out/$1/obj/sim"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 --top-module "$1" -Mdir "$out/$1/obj" -o sim \
        "$root/tb/unit/common/$1.sv" "$root"/rtl/common/*.v > "$out/$1/build.log" 2>&1 && return 0
    cat "$out/$1/build.log"
    echo "$1: build failed"
    failed=$((failed + 1))
    return 1
}

# One simulation. Its result line is added to the totals, and fired is set
# to the number of cdc_pulse assertion messages, which are counted rather
# than printed.
simulate() {
    name=$1
    label=$2
    shift 2
    log=$out/$name/$label.log
    timeout 120 "$out/$name/obj/sim" "$@" > "$log" 2>&1
    status=$?
    fired=$(grep -c 'Assertion failed in .*cdc_pulse' "$log")
    grep -v -e '^- ' -e '^-Info' -e 'Assertion failed in .*cdc_pulse' -e '^[0-9]* passed, [0-9]* failed$' "$log"
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$result" ]; then
        echo "$name $label: no result line, exit $status"
        failed=$((failed + 1))
        return
    fi
    set -- $result
    echo "$name $label: $1 passed, $3 failed"
    passed=$((passed + $1))
    failed=$((failed + $3))
    if [ "$status" -ne 0 ] && [ "$3" -eq 0 ]; then
        echo "$name $label: exit $status"
        failed=$((failed + 1))
    fi
}

# source and destination clock periods in ns: fast to slow, equal, slow to fast, near equal
ratios="8.0,14.286 7.1,31.3 8.0,8.0 14.286,11.112 29.7,6.3 10.0,10.012"

# FIFO
if build tb_cdc_fifo; then
    simulate tb_cdc_fifo default
fi

# handshake
if build tb_cdc_handshake; then
    for ratio in $ratios; do
        src=${ratio%,*}
        dst=${ratio#*,}
        simulate tb_cdc_handshake "${src}_$dst" +src_period="$src" +dst_period="$dst"
    done
fi

# Pulse. Verilator stops at the first $error unless the limit is raised, so
# the spacing check is judged here from the messages.
if build tb_cdc_pulse; then
    for ratio in $ratios; do
        src=${ratio%,*}
        dst=${ratio#*,}
        simulate tb_cdc_pulse "${src}_$dst" +src_period="$src" +dst_period="$dst" +verilator+error+limit+1000000
        if [ "$fired" -ne 0 ]; then
            echo "tb_cdc_pulse ${src}_$dst: spacing check fired $fired times on events 8 or more destination cycles apart"
            failed=$((failed + 1))
        fi
        simulate tb_cdc_pulse "close_${src}_$dst" +close +src_period="$src" +dst_period="$dst" \
            +verilator+error+limit+1000000
        if [ "$fired" -ne 0 ]; then
            echo "tb_cdc_pulse close_${src}_$dst: spacing check fired $fired times"
            passed=$((passed + 1))
        else
            echo "tb_cdc_pulse close_${src}_$dst: spacing check silent on events about 3 destination cycles apart"
            failed=$((failed + 1))
        fi
    done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
