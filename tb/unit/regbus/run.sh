#!/bin/sh
# Register bus testbench under Verilator: ./run.sh [PLANT]
# Each PLANT builds a copy with one fault, and the bench must fail on it:
#   plant         a conv reset no longer drops the conv-stage sweep counts
#   stale-read    sys reads use the read mux copy taken during the last write
#   posted-write  the bridge ends a write when its request crosses, before the answer
#   late-start    the bridge ignores a start in its done cycle
#   restrobe      the bridge strobes the domain again while waiting for the answer
#   identity-sys  ID and GRID reads are answered in sys instead of through the pillar bridge
#   idle-pause    a command only pauses the sys reset wait, so idle gaps add up
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/regbus}/tb_regbus$1
mkdir -p "$out"

regbus=$root/rtl/shell/regbus.v
bridge=$root/rtl/shell/regbus_bridge.v
banks=$root/rtl/shell/regbus_banks.v

plant() {
    sed "$2" "$1" > "$out/$(basename "$1")"
    cmp -s "$1" "$out/$(basename "$1")" && { echo "plant did not apply"; exit 2; }
}

case "$1" in
    "") ;;
    plant)
        plant "$banks" 's/if (sys_rst | conv_down)/if (sys_rst)/'
        banks=$out/regbus_banks.v ;;
    stale-read)
        plant "$regbus" 's/^        if (state == ST_DECODE)$/        if (state == ST_DECODE \&\& is_write)/'
        regbus=$out/regbus.v ;;
    posted-write)
        plant "$bridge" "s/sys_state <= SYS_RESPONSE;/{done, sys_state} <= write ? {1'b1, SYS_IDLE} : {1'b0, SYS_RESPONSE};/"
        bridge=$out/regbus_bridge.v ;;
    late-start)
        plant "$bridge" 's/if (start)/if (start \&\& !done)/'
        bridge=$out/regbus_bridge.v ;;
    restrobe)
        plant "$bridge" "s/dom_stb <= 1'b0;/dom_stb <= dom_state == DOM_WAIT;/"
        bridge=$out/regbus_bridge.v ;;
    identity-sys)
        plant "$regbus" 's/in_sys <= decode_sys \& ~decode_identity;/in_sys <= decode_sys;/'
        regbus=$out/regbus.v ;;
    idle-pause)
        plant "$regbus" 's/^                sys_reset_delay <= 0;$/                sys_reset_delay <= sys_reset_delay;/'
        regbus=$out/regbus.v ;;
    *) echo "unknown plant $1"; exit 2 ;;
esac

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 \
    --top-module tb_regbus -Mdir "$out/obj" -o sim \
    "$root/tb/unit/regbus/tb_regbus.sv" \
    "$regbus" "$bridge" "$root/rtl/shell/regbus_reply.v" "$root/rtl/shell/regbus_ram.v" "$banks" \
    "$root/rtl/shell/reset_ctrl.v" "$root/rtl/shell/tx_mux.v" "$root/rtl/shell/sdram_skid.v" "$root/rtl/shell/mdio_master.v" \
    "$root"/rtl/common/*.v > "$out/build.log" 2>&1 || {
    cat "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

"$out/obj/sim" +verilator+quiet | grep -v '^- .*Verilog \$finish' > "$out/log"
cat "$out/log"
tail -n 1 "$out/log" | grep -Eq '^[0-9]+ passed, 0 failed$'
