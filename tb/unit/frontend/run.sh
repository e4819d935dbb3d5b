#!/bin/sh
# Front end and parameter registers, every variant. With --plant, each mutant
# in mutants.txt is built from a copy of the RTL and must fail.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/builder/frontend}
mkdir -p "$work"

run_variants() {
    rtl=$1
    tag=$2
    status=0
    for variant in 0 1 2; do
        obj="$work/obj_${tag}_$variant"
        if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
                --top-module frontend_tb -GVARIANT=$variant -Mdir "$obj" \
                "$rtl/pillar_params.v" "$rtl/frontend.v" \
                "$root/tb/unit/frontend/frontend_tb.sv" > "$obj.build.log" 2>&1; then
            echo "variant $variant: build failed, see $obj.build.log"
            status=1
            continue
        fi
        "$obj/Vfrontend_tb" > "$obj.log" 2>&1 || status=1
        result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$obj.log" | tail -n 1)
        echo "variant $variant: ${result:-no result line}"
        echo "$result" | grep -q ' 0 failed$' || status=1
    done
    return $status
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
        if run_variants "$copy" mutant > "$work/mutant.out" 2>&1 || grep -q 'build failed' "$work/mutant.out"; then
            echo "MISSED: $line"
            missed=$((missed + 1))
        else
            echo "caught: $line"
            caught=$((caught + 1))
        fi
    done < "$root/tb/unit/frontend/mutants.txt"
    echo "$caught passed, $missed failed"
    [ $missed -eq 0 ]
    exit $?
fi

run_variants "$root/rtl/core" rtl | tee "$work/summary.log"
passed=$(grep -c ': [0-9]* passed, 0 failed$' "$work/summary.log")
echo "$passed passed, $((3 - passed)) failed"
[ "$passed" -eq 3 ]
