#!/bin/sh
# Port 2 transmit mux testbench under Verilator, then a planted copy that picks with one word still in the skid, which must fail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/tx_mux}
mkdir -p "$out"

mux=$root/rtl/shell/tx_mux.v
sed 's/wire skid_empty = ~tx_valid & ~spare_valid;/wire skid_empty = skid_ready;/' "$mux" > "$out/tx_mux_plant.v"

# build NAME MUX: one simulator for one copy of the mux
build() {
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module tb_tx_mux -Mdir "$out/obj_$1" -o sim "$root/rtl/shell/sdram_skid.v" \
        "$root/tb/unit/tx_mux/tb_tx_mux.sv" "$2" > "$out/build_$1.log" 2>&1
}

# The two builds run side by side, because each takes longer than its run.
rm -f "$out/obj_bench/sim" "$out/obj_plant/sim"
build bench "$mux" &
bench_build=$!
plant_applied=no
if ! cmp -s "$mux" "$out/tx_mux_plant.v"; then
    plant_applied=yes
    build plant "$out/tx_mux_plant.v" &
    plant_build=$!
fi
wait $bench_build
bench_status=$?
[ $plant_applied = yes ] && wait $plant_build
passed=0
failed=0

# bench
if [ $bench_status -ne 0 ]; then
    cat "$out/build_bench.log"
    echo "bench: build failed"
    failed=$((failed + 1))
else
    timeout 120 "$out/obj_bench/sim" +verilator+quiet > "$out/bench.log" 2>&1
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
fi

# plant: the run must fail on packets started with a word in the skid
message="packet started with words in the skid: "
if [ $plant_applied = no ]; then
    echo "plant skid_ready: did not apply to rtl/shell/tx_mux.v"
    failed=$((failed + 1))
elif [ ! -x "$out/obj_plant/sim" ]; then
    cat "$out/build_plant.log"
    echo "plant skid_ready: build failed"
    failed=$((failed + 1))
else
    timeout 120 "$out/obj_plant/sim" +verilator+quiet > "$out/plant.log" 2>&1
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/plant.log" | tail -n 1)
    set -- $result
    if [ -n "$result" ] && [ "$3" -gt 0 ] && grep -q "^FAIL .*$message" "$out/plant.log"; then
        echo "plant skid_ready: caught, $3 checks failed"
        grep "^FAIL .*$message" "$out/plant.log" | head -n 1 | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "plant skid_ready: not caught (${result:-no result line})"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
