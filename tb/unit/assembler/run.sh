#!/bin/sh
# Assembler unit testbench under Verilator
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/verify/tb_assembler
mkdir -p "$OUT"
cd "$ROOT" || exit 1

verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-DECLFILENAME -Wno-TIMESCALEMOD \
    --top-module tb_assembler -Mdir "$OUT" -o tb \
    rtl/common/sync_fifo.v rtl/common/fifo_bram.v rtl/core/assembler.v tb/unit/assembler/tb_assembler.sv > "$OUT/build.log" 2>&1 || {
    cat "$OUT/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

"$OUT/tb" "$@" > "$OUT/run.log" 2>&1
status=$?
grep -v -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/run.log"
line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/run.log" | tail -1)
if [ -z "$line" ]; then
    echo "0 passed, 1 failed"
    exit 1
fi
failed=$(echo "$line" | cut -d' ' -f3)
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    echo "$(echo "$line" | cut -d' ' -f1) passed, 1 failed"
    exit 1
fi
echo "$line"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
