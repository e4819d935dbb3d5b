#!/bin/sh
# Encoder unit tests: build with Verilator, generate cases, run, and check the summary
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/encoder/tb}
rtl=${RTL:-$root/rtl/core}
cases=${CASES:-"0:basic 0:requant 0:cap 0:full 0:both 1:basic 2:basic 0:perf"}
mkdir -p "$out"

total_pass=0
total_fail=0
for entry in $cases; do
    # UNIT_STOP_ON_FAIL=yes (set by scripts/mutants.py) skips the cases after a failure
    if [ "${UNIT_STOP_ON_FAIL:-no}" = yes ] && [ "$total_fail" -ne 0 ]; then
        echo "stopped after the first failing case"
        break
    fi
    variant=${entry%%:*}
    name=${entry#*:}
    sim=$out/v$variant/Vtb_encoder
    if [ ! -x "$sim" ] || [ -n "${REBUILD:-}" ]; then
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
            -GVARIANT=$variant --top-module tb_encoder -Mdir "$out/v$variant" \
            "$root/tb/unit/encoder/tb_encoder.sv" "$rtl/encoder.v" "$rtl/encoder_fifo.v" "$rtl/port_skid.v" \
            "$rtl/encoder_lanes.v" "$rtl/encoder_divider.v" "$rtl/encoder_multiplier.v" > "$out/v$variant.build.log" 2>&1 \
            || { echo "build failed for variant $variant"; total_fail=$((total_fail + 1)); continue; }
    fi
    dir=$out/cases/v$variant-$name
    python3 "$root/tb/unit/encoder/gen_cases.py" --case "$name" --variant "$variant" \
        --seed "${SEED:-1}" --out "$dir" || { echo "case $name failed to generate"; total_fail=$((total_fail + 1)); continue; }
    # The timed case must finish inside 12 ms at 70 MHz
    limit=0
    [ "$name" = perf ] && limit=840000
    "$sim" +dir="$dir" +max_cycles=$limit > "$dir/sim.log" 2>&1
    grep -E "^(sweep|register|ERROR)" "$dir/sim.log" | head -40
    line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$dir/sim.log" | tail -1)
    if [ -z "$line" ]; then
        echo "$name (variant $variant): no summary line"
        tail -5 "$dir/sim.log"
        total_fail=$((total_fail + 1))
        continue
    fi
    echo "$name (variant $variant): $line"
    total_pass=$((total_pass + $(echo "$line" | cut -d' ' -f1)))
    total_fail=$((total_fail + $(echo "$line" | cut -d' ' -f3)))
done
echo "$total_pass passed, $total_fail failed"
[ "$total_fail" -eq 0 ]
