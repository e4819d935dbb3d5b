#!/bin/sh
# gige_port unit testbench under Verilator, receive clock 150 ppm fast and then 150 ppm slow
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/gige/tb_gige_port
mkdir -p "$OUT"
cd "$ROOT" || exit 1
verilator --binary --timing ${TRACE:+--trace} -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME -Wno-MULTITOP \
    --top-module tb_gige_port -Mdir "$OUT" -o tb \
    tb/models/ecp5_prims.v rtl/common/reset_sync.v rtl/common/reset_local.v rtl/common/cdc_sync.v rtl/common/cdc_fifo.v rtl/common/block_ram.v \
    rtl/shell/gige_port.v rtl/shell/rgmii_rx.v rtl/shell/rgmii_tx.v rtl/shell/mac_rx.v \
    rtl/shell/mac_tx.v rtl/shell/mac_crc32.v rtl/shell/udp_ring.v rtl/shell/udp_rx_buffer.v \
    rtl/shell/udp_tx_buffer.v tb/unit/gige/tb_gige_port.sv > "$OUT/build.log" 2>&1 || {
    cat "$OUT/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

passed=0
failed=0
for ppm in 150 -150; do
    "$OUT/tb" +rx_ppm=$ppm "$@" > "$OUT/run_$ppm.log" 2>&1
    status=$?
    grep -v "passed, .* failed" "$OUT/run_$ppm.log"
    line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/run_$ppm.log" | tail -1)
    if [ -z "$line" ]; then
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
    [ $status -eq 0 ] || [ "$(echo "$line" | cut -d' ' -f3)" -ne 0 ] || failed=$((failed + 1))
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
