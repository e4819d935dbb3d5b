#!/bin/sh
# gige_port unit testbench under Verilator, without and with the receive output skid, receive clock 150 ppm fast and then slow
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/gige/tb_gige_port
mkdir -p "$OUT"
cd "$ROOT" || exit 1
# build NAME SKID: the port as port 2 uses it, and with the receive output skid of ports 0 and 1
build() {
    verilator --binary --timing ${TRACE:+--trace} -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME -Wno-MULTITOP \
        --top-module tb_gige_port -GRX_OUTPUT_SKID=$2 -Mdir "$OUT/obj_$1" -o tb \
        tb/models/ecp5_prims.v rtl/common/reset_sync.v rtl/common/reset_local.v rtl/common/cdc_sync.v rtl/common/cdc_fifo.v rtl/common/block_ram.v \
        rtl/shell/gige_port.v rtl/shell/rgmii_rx.v rtl/shell/rgmii_tx.v rtl/shell/mac_rx.v \
        rtl/shell/mac_tx.v rtl/shell/mac_crc32.v rtl/shell/udp_ring.v rtl/shell/udp_rx_buffer.v \
        rtl/shell/udp_tx_buffer.v rtl/shell/sdram_skid.v tb/unit/gige/tb_gige_port.sv > "$OUT/build_$1.log" 2>&1
}

build direct 0 &
direct_build=$!
build skid 1
skid_status=$?
wait $direct_build
direct_status=$?

passed=0
failed=0
for variant in direct skid; do
    if [ ! -x "$OUT/obj_$variant/tb" ] || { [ $variant = direct ] && [ $direct_status -ne 0 ]; } ||
       { [ $variant = skid ] && [ $skid_status -ne 0 ]; }; then
        cat "$OUT/build_$variant.log"
        echo "$variant: build failed"
        failed=$((failed + 1))
        continue
    fi
    for ppm in 150 -150; do
        echo "$variant, $ppm ppm"
        "$OUT/obj_$variant/tb" +rx_ppm=$ppm "$@" > "$OUT/run_${variant}_$ppm.log" 2>&1
        status=$?
        grep -v "passed, .* failed" "$OUT/run_${variant}_$ppm.log"
        line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/run_${variant}_$ppm.log" | tail -1)
        if [ -z "$line" ]; then
            failed=$((failed + 1))
            continue
        fi
        passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
        failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
        [ $status -eq 0 ] || [ "$(echo "$line" | cut -d' ' -f3)" -ne 0 ] || failed=$((failed + 1))
    done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
