#!/bin/sh
# Pillar builder in several variants, heads and port speeds. With --plant,
# each mutant in mutants.txt is built from a copy of the RTL and must fail.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/builder/builder}
mkdir -p "$work"

# variant head seed read-latency-min read-latency-max ready-percent
configs="0 0 1 20 40 70
1 1 2 20 40 70
2 0 3 20 40 70
0 1 4 1 3 100
2 1 5 30 60 30"

# One configuration: build, run, and write its two report lines to $obj.out.
# Returns non-zero when the configuration failed.
run_one() {
    rtl=$1 obj=$2 n=$3 variant=$4 head=$5 seed=$6 lat_min=$7 lat_max=$8 ready=$9
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
            --top-module builder_tb -GVARIANT=$variant -GHEAD=$head -GSEED=$seed \
            -GLAT_MIN=$lat_min -GLAT_MAX=$lat_max -GREADY_PC=$ready -Mdir "$obj" \
            "$root/tb/models/ecp5_prims.v" "$root/rtl/common/block_ram.v" "$rtl"/builder*.v "$rtl/frontend.v" "$rtl/port_skid.v" \
            "$root/tb/unit/builder/builder_tb.sv" > "$obj.build.log" 2>&1; then
        echo "config $n: build failed, see $obj.build.log" > "$obj.out"
        return 1
    fi
    timeout 900 "$obj/Vbuilder_tb" > "$obj.log" 2>&1
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$obj.log" | tail -n 1)
    rate=$(grep '^throughput' "$obj.log")
    {
        echo "config $n (variant $variant, head $head, latency $lat_min-$lat_max, ready $ready%): ${result:-no result line}"
        echo "  $rate"
    } > "$obj.out"
    echo "$result" | grep -q ' 0 failed$'
}

# With stop_on_fail=yes the configurations run one after another and the
# first failure ends the run; otherwise they all run side by side and their
# reports are printed in order.
run_configs() {
    rtl=$1
    tag=$2
    stop_on_fail=$3
    n=0
    echo "$configs" | {
        while read -r variant head seed lat_min lat_max ready; do
            n=$((n + 1))
            obj="$work/obj_${tag}_$n"
            rm -f "$obj.out"
            if [ "$stop_on_fail" = yes ]; then
                run_one "$rtl" "$obj" $n $variant $head $seed $lat_min $lat_max $ready
                status=$?
                cat "$obj.out"
                [ $status -ne 0 ] && exit 1
            else
                run_one "$rtl" "$obj" $n $variant $head $seed $lat_min $lat_max $ready &
            fi
        done
        wait
        if [ "$stop_on_fail" != yes ]; then
            i=0
            while [ $i -lt $n ]; do
                i=$((i + 1))
                cat "$work/obj_${tag}_$i.out" 2>/dev/null || echo "config $i: no report"
            done
        fi
    }
}

if [ "${1:-}" = "--plant" ]; then
    caught=0
    missed=0
    while read -r line; do
        [ -z "$line" ] && continue
        copy="$work/mutant"
        rm -rf "$copy"
        cp -r "$root/rtl/core" "$copy"
        if ! python3 - "$copy" "$line" <<'PY'
import sys
copy, line = sys.argv[1:]
name, change = line.split(' :: ', 1)
old, new = change.split(' => ', 1)
old = old.replace('\\n', '\n')
new = new.replace('\\n', '\n')
path = copy + '/' + name
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
PY
        then
            echo "NOT APPLIED: $line"
            missed=$((missed + 1))
            continue
        fi
        if run_configs "$copy" mutant yes > "$work/mutant.out" 2>&1 || grep -q 'build failed' "$work/mutant.out"; then
            echo "MISSED: $line"
            missed=$((missed + 1))
        else
            echo "caught: $line"
            caught=$((caught + 1))
        fi
    done < "$root/tb/unit/builder/mutants.txt"
    echo "$caught passed, $missed failed"
    [ $missed -eq 0 ]
    exit $?
fi

run_configs "$root/rtl/core" rtl no | tee "$work/summary.log"
total=$(echo "$configs" | wc -l)
passed=$(grep -c ': [0-9]* passed, 0 failed$' "$work/summary.log")
echo "$passed passed, $((total - passed)) failed"
[ "$passed" -eq "$total" ]
