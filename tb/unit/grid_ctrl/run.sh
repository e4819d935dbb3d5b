#!/bin/sh
# grid_ctrl unit tests for each variant, with the summary checked
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/encoder/tb_grid_ctrl}
rtl=${RTL:-$root/rtl/core}
mkdir -p "$out"
total_pass=0
total_fail=0
for variant in ${VARIANTS:-0 1 2}; do
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -GVARIANT=$variant \
        --top-module tb_grid_ctrl -Mdir "$out/v$variant" \
        "$root/tb/unit/grid_ctrl/tb_grid_ctrl.sv" "$rtl/grid_ctrl.v" > "$out/v$variant.build.log" 2>&1 \
        || { echo "build failed for variant $variant"; total_fail=$((total_fail + 1)); continue; }
    "$out/v$variant/Vtb_grid_ctrl" > "$out/v$variant.log" 2>&1
    grep -E "^(ERROR|clear|buffer)" "$out/v$variant.log" | head -20
    line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/v$variant.log" | tail -1)
    if [ -z "$line" ]; then
        echo "variant $variant: no summary line"
        total_fail=$((total_fail + 1))
        continue
    fi
    echo "variant $variant: $line"
    total_pass=$((total_pass + $(echo "$line" | cut -d' ' -f1)))
    total_fail=$((total_fail + $(echo "$line" | cut -d' ' -f3)))
done
echo "$total_pass passed, $total_fail failed"
[ "$total_fail" -eq 0 ]
