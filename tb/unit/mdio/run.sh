#!/bin/sh
# MDIO master testbench under Verilator, then its planted faults, each of which must be caught
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/mdio}
mkdir -p "$out"
passed=0
failed=0

# Planted copy of the master that ends a read as it ends a write, with the
# old 264 ns release. The three edits must all land or the run fails.
short="$out/mdio_master_short_gap.v"
sed -e 's/^module mdio_master /module mdio_master_short_gap /' \
    -e "s/busy <= reading;/busy <= 1'b0;/" \
    -e "s/settle <= reading;/settle <= 1'b0;/" \
    "$root/rtl/shell/mdio_master.v" > "$short"
edits=$(diff "$root/rtl/shell/mdio_master.v" "$short" | grep -c '^>')
if [ "$edits" -ne 3 ]; then
    echo "planted copy: $edits of 3 edits made"
    echo "0 passed, 1 failed"
    exit 1
fi

# The C++ is compiled without optimization, because the build takes far longer than the run.
rm -f "$out/obj/sim"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module tb_mdio -Mdir "$out/obj" -o sim \
    "$root/tb/unit/mdio/tb_mdio.sv" "$root/tb/models/mdio_responder.sv" \
    "$root/rtl/shell/mdio_master.v" "$short" "$root/rtl/common/cdc_sync.v" \
    > "$out/build.log" 2>&1 || {
    cat "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

# bench
timeout 120 "$out/obj/sim" +verilator+quiet > "$out/bench.log" 2>&1
grep -v -e '^- ' -e '^[0-9]* passed, [0-9]* failed$' "$out/bench.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/bench.log" | tail -n 1)
if [ -z "$result" ]; then
    echo "bench: no result line"
    failed=$((failed + 1))
else
    echo "bench: $result"
    set -- $result
    passed=$((passed + $1))
    failed=$((failed + $3))
fi

# plant LABEL MESSAGE PLUSARG: the run must fail, with MESSAGE among its failures
plant() {
    label=$1
    message=$2
    timeout 120 "$out/obj/sim" +verilator+quiet "$3" > "$out/$label.log" 2>&1
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$label.log" | tail -n 1)
    set -- $result
    if [ -n "$result" ] && [ "$3" -gt 0 ] && grep -q "^FAIL .*$message" "$out/$label.log"; then
        echo "plant $label: caught, $3 checks failed"
        grep "^FAIL .*$message" "$out/$label.log" | head -n 1 | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "plant $label: not caught (${result:-no result line})"
        failed=$((failed + 1))
    fi
}

# wrong expected figures, PHYs outside the clause, a master too fast for it
# and one that drives again too soon after a read
plant expect_520 "MDC period .* expected 520" +expect_period=520
plant phy_late_500 "read data .*PHY delay 500" +late_delay=500
plant window_488 "read data .*window at 488" +window_at=488
plant window_504 "read data .*window at 504" +window_at=504
plant fast_mdc "below the clause 22 400 ns" +fast_mdc
plant short_gap "while the PHY drove it" +short_gap

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
