#!/bin/sh
# Crossing library testbenches under Verilator
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/common}
passed=0
failed=0

# build NAME [DIR [RTL...]]: one testbench, against the library or a planted copy
build() {
    name=$1
    dir=$out/${2:-$1}
    shift
    [ $# -gt 0 ] && shift
    [ $# -gt 0 ] || set -- "$root"/rtl/common/*.v
    mkdir -p "$dir"
    rm -f "$dir/obj/sim"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 --top-module "$name" -Mdir "$dir/obj" -o sim \
        "$root/tb/unit/common/$name.sv" "$@" > "$dir/build.log" 2>&1 && return 0
    cat "$dir/build.log"
    echo "$name: build failed"
    failed=$((failed + 1))
    return 1
}

# One simulation. Its result line is added to the totals, and fired is set
# to the number of cdc_pulse assertion messages, which are counted rather
# than printed.
simulate() {
    name=$1
    label=$2
    shift 2
    log=$out/$name/$label.log
    timeout 120 "$out/$name/obj/sim" "$@" > "$log" 2>&1
    status=$?
    fired=$(grep -c 'Assertion failed in .*cdc_pulse' "$log")
    grep -v -e '^- ' -e '^-Info' -e 'Assertion failed in .*cdc_pulse' -e '^[0-9]* passed, [0-9]* failed$' "$log"
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$result" ]; then
        echo "$name $label: no result line, exit $status"
        failed=$((failed + 1))
        return
    fi
    set -- $result
    echo "$name $label: $1 passed, $3 failed"
    passed=$((passed + $1))
    failed=$((failed + $3))
    if [ "$status" -ne 0 ] && [ "$3" -eq 0 ]; then
        echo "$name $label: exit $status"
        failed=$((failed + 1))
    fi
}

# source and destination clock periods in ns: fast to slow, equal, slow to fast, near equal
ratios="8.0,14.286 7.1,31.3 8.0,8.0 14.286,11.112 29.7,6.3 10.0,10.012"

# FIFO
if build tb_cdc_fifo; then
    for ratio in $ratios; do
        simulate tb_cdc_fifo "${ratio%,*}_${ratio#*,}" +wr_period="${ratio%,*}" +rd_period="${ratio#*,}"
        simulate tb_cdc_fifo "late_${ratio%,*}_${ratio#*,}" +late_down +wr_period="${ratio%,*}" +rd_period="${ratio#*,}"
    done
fi

# handshake
if build tb_cdc_handshake; then
    for ratio in $ratios; do
        src=${ratio%,*}
        dst=${ratio#*,}
        simulate tb_cdc_handshake "${src}_$dst" +src_period="$src" +dst_period="$dst"
    done
fi

# Pulse. Verilator stops at the first $error unless the limit is raised, so
# the spacing check is judged here from the messages.
if build tb_cdc_pulse; then
    for ratio in $ratios; do
        src=${ratio%,*}
        dst=${ratio#*,}
        simulate tb_cdc_pulse "${src}_$dst" +src_period="$src" +dst_period="$dst" +verilator+error+limit+1000000
        if [ "$fired" -ne 0 ]; then
            echo "tb_cdc_pulse ${src}_$dst: spacing check fired $fired times on events 8 or more destination cycles apart"
            failed=$((failed + 1))
        fi
        simulate tb_cdc_pulse "close_${src}_$dst" +close +src_period="$src" +dst_period="$dst" \
            +verilator+error+limit+1000000
        if [ "$fired" -ne 0 ]; then
            echo "tb_cdc_pulse close_${src}_$dst: spacing check fired $fired times"
            passed=$((passed + 1))
        else
            echo "tb_cdc_pulse close_${src}_$dst: spacing check silent on events about 3 destination cycles apart"
            failed=$((failed + 1))
        fi
    done
fi

# Block RAM wrapper: its behavioural body against its DP16KD branch, which
# runs on the primitive model through a renamed copy
ram_dir=$out/tb_block_ram
mkdir -p "$ram_dir"
sed -e 's/^module block_ram /module block_ram_cell /' -e 's/^`ifdef SYNTHESIS/`ifndef BLOCK_RAM_BEHAVIOUR/' \
    "$root/rtl/common/block_ram.v" > "$ram_dir/block_ram_cell.v"
if grep -q '^module block_ram_cell ' "$ram_dir/block_ram_cell.v" &&
        grep -q '^`ifndef BLOCK_RAM_BEHAVIOUR' "$ram_dir/block_ram_cell.v"; then
    if build tb_block_ram tb_block_ram "$root/rtl/common/block_ram.v" "$ram_dir/block_ram_cell.v" \
            "$root/tb/models/ecp5_prims.v"; then
        simulate tb_block_ram run
    fi
else
    echo "tb_block_ram: cell copy did not apply"
    failed=$((failed + 1))
fi

# Planted faults, each of which its testbench must catch: the FIFO's read
# side ignores a write side reset, the handshake's source drops its request
# on a destination reset, and the pulse crossing keeps an edge that arrived
# while it was closed.
plant() {
    name=$1
    file=$2
    pattern=$3
    dir=$out/plant_$name
    mkdir -p "$dir"
    sed "$pattern" "$root/rtl/common/$file" > "$dir/$file"
    if cmp -s "$root/rtl/common/$file" "$dir/$file"; then
        echo "$name plant: did not apply to $file"
        failed=$((failed + 1))
        return
    fi
    rtl=""
    for source in "$root"/rtl/common/*.v; do
        [ "$(basename "$source")" = "$file" ] || rtl="$rtl $source"
    done
    build "$name" "plant_$name" "$dir/$file" $rtl || return
    "$dir/obj/sim" +verilator+error+limit+1000000 > "$dir/run.log" 2>&1
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" | tail -n 1)
    set -- $result
    if [ -n "$result" ] && [ "$3" -gt 0 ]; then
        echo "$name plant: caught, $3 checks failed"
        passed=$((passed + 1))
    else
        echo "$name plant: not caught (${result:-no result line})"
        failed=$((failed + 1))
    fi
}

plant tb_cdc_fifo cdc_fifo.v \
    's/^    wire rd_flush = rd_rst | rd_down | wr_down_sync\[1\];$/    wire rd_flush = rd_rst | rd_down;/'
plant tb_cdc_handshake cdc_handshake.v \
    's/^    wire src_flush = src_rst | src_down;$/    wire src_flush = src_rst | src_down | dst_down_sync[1];/'
plant tb_cdc_pulse cdc_pulse.v \
    's/^        toggle_sync <= {toggle_sync\[1:0\], toggle};$/        toggle_sync <= {dst_open ? toggle_sync[1] : toggle_sync[2], toggle_sync[0], toggle};/'


# A planted block RAM body whose port B reads old data when port A writes the same word
ram_plant=$out/plant_tb_block_ram
mkdir -p "$ram_plant"
sed 's/latch_b <= collides_b ? ~word_b : word_b;/latch_b <= word_b;/' \
    "$root/rtl/common/block_ram.v" > "$ram_plant/block_ram.v"
if cmp -s "$root/rtl/common/block_ram.v" "$ram_plant/block_ram.v"; then
    echo "tb_block_ram plant: did not apply to block_ram.v"
    failed=$((failed + 1))
elif build tb_block_ram plant_tb_block_ram "$ram_plant/block_ram.v" "$ram_dir/block_ram_cell.v" \
        "$root/tb/models/ecp5_prims.v"; then
    "$ram_plant/obj/sim" > "$ram_plant/run.log" 2>&1
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$ram_plant/run.log" | tail -n 1)
    set -- $result
    if [ -n "$result" ] && [ "$3" -gt 0 ]; then
        echo "tb_block_ram plant: caught, $3 checks failed"
        passed=$((passed + 1))
    else
        echo "tb_block_ram plant: not caught (${result:-no result line})"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
