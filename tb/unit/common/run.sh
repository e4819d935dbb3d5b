#!/bin/sh
# Crossing library testbench under Verilator
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/common}/tb_cdc_fifo
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 --top-module tb_cdc_fifo -Mdir "$out/obj" -o sim \
    "$root/tb/unit/common/tb_cdc_fifo.sv" "$root"/rtl/common/*.v > "$out/build.log" 2>&1 || {
    cat "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }
"$out/obj/sim" | grep -v '^- ' | tee "$out/log"
tail -n 1 "$out/log" | grep -Eq '^[0-9]+ passed, 0 failed$'
