#!/bin/sh
# mac_tx from configuration, RTL under Icarus and its synth_ecp5 netlist: ./power_up.sh [plant]
# "plant" takes the power-up value and the reset gate off TX_EN, and must fail.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/netlist}/power_up$1
library=$(yosys-config --datdir)
mkdir -p "$out"

mac=$root/rtl/shell/mac_tx.v
if [ "$1" = plant ]; then
    sed -e "s/output reg         tx_en = 1'b0/output reg         tx_en/" \
        -e 's/tx_en <= s1_en \&\& reset_seen;/tx_en <= s1_en;/' "$mac" > "$out/mac_tx.v"
    [ "$(diff "$mac" "$out/mac_tx.v" | grep -c '^>')" -eq 2 ] || { echo "plant did not apply"; exit 2; }
    mac=$out/mac_tx.v
fi

# netlist of the unit alone, with the flow's synthesis options
TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "read_verilog -DSYNTHESIS $mac $root/rtl/shell/mac_crc32.v;
    synth_ecp5 -top mac_tx -nowidelut -noiopad; rename mac_tx mac_tx_gates;
    write_verilog -noattr $out/mac_tx_gates.v" > "$out/synth.out" 2>&1 || {
    echo "synthesis failed, see $out/synth.log"
    echo "0 passed, 1 failed"
    exit 1
}

# the library's cell models without the I/O register wrappers it includes
iverilog -g2012 -s mac_tx_power_up_tb -DNO_INCLUDES -o "$out/sim.vvp" \
    "$root/tb/netlist/mac_tx_power_up_tb.sv" "$mac" "$root/rtl/shell/mac_crc32.v" "$out/mac_tx_gates.v" \
    "$library/ecp5/common_sim.vh" "$library/ecp5/ccu2c_sim.vh" "$library/simcells.v" > "$out/build.log" 2>&1 || {
    tail -n 20 "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

vvp -n "$out/sim.vvp" > "$out/log" 2>&1
status=$?
cat "$out/log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/log" | tail -n 1)
[ -n "$line" ] && [ "$status" -eq 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" -eq 0 ]
