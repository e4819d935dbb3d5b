#!/bin/sh
# Packetizer testbench under Verilator: ./run.sh [plant]
# "plant" builds a copy that never advances to the next row; it must fail.
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/regbus}/tb_packetizer$1
mkdir -p "$out"

packetizer=$root/rtl/core/packetizer.v
if [ "$1" = plant ]; then
    sed 's/if (row_end) begin/if (1'"'"'b0) begin/' "$packetizer" > "$out/packetizer.v"
    cmp -s "$packetizer" "$out/packetizer.v" && { echo "plant did not apply"; exit 2; }
    packetizer=$out/packetizer.v
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 \
    --top-module tb_packetizer -Mdir "$out/obj" -o sim \
    "$root/tb/unit/packetizer/tb_packetizer.sv" "$packetizer" \
    "$root"/rtl/common/*.v > "$out/build.log" 2>&1 || {
    cat "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

"$out/obj/sim" +verilator+quiet | grep -v '^- .*Verilog \$finish' > "$out/log"
cat "$out/log"
tail -n 1 "$out/log" | grep -Eq '^[0-9]+ passed, 0 failed$'
