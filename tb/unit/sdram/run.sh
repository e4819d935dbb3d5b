#!/bin/sh
# Builds and runs the sdram_ctrl testbench under Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/sdram/tb}
mkdir -p "$out"

verilator --binary --timing -j 2 -O2 $VFLAGS -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module tb_sdram -Mdir "$out" -o tb_sdram \
    "$root/tb/models/ecp5_prims.v" "$root/tb/models/sdram_x16.sv" \
    "$root"/rtl/common/cdc_fifo.v "$root"/rtl/common/cdc_sync.v "$root"/rtl/common/reset_sync.v \
    "$root"/rtl/common/reset_local.v \
    "$root/rtl/shell/sdram_skid.v" "$root/rtl/shell/sdram_port.v" "$root/rtl/shell/sdram_ctrl.v" \
    "$root/tb/unit/sdram/sdram_client.sv" "$root/tb/unit/sdram/tb_sdram.sv" > "$out/build.log" 2>&1 \
    || { tail -40 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$out/tb_sdram" "$@" | tee "$out/run.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$out/run.log"
