#!/bin/sh
# staging unit testbench under Verilator
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/gige/tb_staging
mkdir -p "$OUT"
cd "$ROOT" || exit 1
verilator --binary --timing ${TRACE:+--trace} -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME \
    --top-module tb_staging -Mdir "$OUT" -o tb \
    rtl/common/reset_sync.v rtl/common/cdc_sync.v rtl/common/cdc_fifo.v rtl/core/staging.v rtl/core/port_skid.v \
    tb/unit/staging/tb_staging.sv > "$OUT/build.log" 2>&1 || {
    cat "$OUT/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

"$OUT/tb" "$@" > "$OUT/run.log" 2>&1
status=$?
grep -v "passed, .* failed" "$OUT/run.log"
line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/run.log" | tail -1)
if [ -z "$line" ]; then
    echo "0 passed, 1 failed"
    exit 1
fi
if [ $status -ne 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" -eq 0 ]; then
    echo "$(echo "$line" | cut -d' ' -f1) passed, 1 failed"
    exit 1
fi
echo "$line"
[ $status -eq 0 ]
