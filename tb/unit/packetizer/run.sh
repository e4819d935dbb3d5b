#!/bin/sh
# Packetizer and transmit-cut testbenches under Verilator: ./run.sh [plant|plant_turn|plant_cut]
# "plant" builds a packetizer that never advances to the next row, "plant_turn"
# one that fills on in the cycle after it turns to a full buffer half, and
# "plant_cut" a MAC that drops TX_EN at once on a reset; each must fail.
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/regbus}/tb_packetizer$1
mkdir -p "$out"

packetizer=$root/rtl/core/packetizer.v
mac=$root/rtl/shell/mac_tx.v
if [ "$1" = plant ]; then
    sed 's/if (row_end) begin/if (1'"'"'b0) begin/' "$packetizer" > "$out/packetizer.v"
    cmp -s "$packetizer" "$out/packetizer.v" && { echo "plant did not apply"; exit 2; }
    packetizer=$out/packetizer.v
fi
if [ "$1" = plant_turn ]; then
    sed 's/ & ~buffer_turn & ~full\[fill_buffer\];/ \& ~full[fill_buffer];/' "$packetizer" > "$out/packetizer.v"
    cmp -s "$packetizer" "$out/packetizer.v" && { echo "plant did not apply"; exit 2; }
    packetizer=$out/packetizer.v
fi
if [ "$1" = plant_cut ]; then
    sed 's/end else if (rst \&\& frame_open) begin/end else if (1'"'"'b0) begin/' "$mac" > "$out/mac_tx.v"
    cmp -s "$mac" "$out/mac_tx.v" && { echo "plant did not apply"; exit 2; }
    mac=$out/mac_tx.v
fi

# packetizer
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 \
    --top-module tb_packetizer -Mdir "$out/obj" -o sim \
    "$root/tb/unit/packetizer/tb_packetizer.sv" "$packetizer" "$root/rtl/core/port_skid.v" \
    "$root"/rtl/common/*.v > "$out/build.log" 2>&1 || {
    cat "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

"$out/obj/sim" +verilator+quiet | grep -v '^- .*Verilog \$finish' > "$out/log"
cat "$out/log"

# frames cut by a reset
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 \
    --top-module tb_mac_cut -Mdir "$out/obj_cut" -o sim \
    "$root/tb/unit/packetizer/tb_mac_cut.sv" "$mac" "$root/rtl/shell/mac_crc32.v" \
    > "$out/build_cut.log" 2>&1 || {
    cat "$out/build_cut.log"
    echo "0 passed, 1 failed"
    exit 1
}

"$out/obj_cut/sim" +verilator+quiet | grep -v '^- .*Verilog \$finish' > "$out/log_cut"
cat "$out/log_cut"

# one summary for both, and a bench without its own summary counts as a failure
passed=0
failed=0
for log in "$out/log" "$out/log_cut"; do
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$line" ]; then
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
