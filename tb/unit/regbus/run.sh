#!/bin/sh
# Register bus testbench under Verilator: ./run.sh [plant]
# "plant" builds a copy in which a conv reset no longer drops the conv-stage sweep counts; it must fail.
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/regbus}/tb_regbus$1
mkdir -p "$out"

banks=$root/rtl/shell/regbus_banks.v
if [ "$1" = plant ]; then
    sed 's/if (sys_rst | conv_down)/if (sys_rst)/' "$banks" > "$out/regbus_banks.v"
    cmp -s "$banks" "$out/regbus_banks.v" && { echo "plant did not apply"; exit 2; }
    banks=$out/regbus_banks.v
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 \
    --top-module tb_regbus -Mdir "$out/obj" -o sim \
    "$root/tb/unit/regbus/tb_regbus.sv" \
    "$root/rtl/shell/regbus.v" "$root/rtl/shell/regbus_bridge.v" "$root/rtl/shell/regbus_reply.v" "$root/rtl/shell/regbus_ram.v" "$banks" \
    "$root/rtl/shell/reset_ctrl.v" "$root/rtl/shell/tx_mux.v" "$root/rtl/shell/mdio_master.v" \
    "$root"/rtl/common/*.v > "$out/build.log" 2>&1 || {
    cat "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

"$out/obj/sim" +verilator+quiet | grep -v '^- .*Verilog \$finish' > "$out/log"
cat "$out/log"
tail -n 1 "$out/log" | grep -Eq '^[0-9]+ passed, 0 failed$'
