#!/bin/sh
# Unit test of conv: ./run.sh [variant] [plant|plant_load|full]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
variant=${1:-0}
plant=${2:-}
work=$root/build/conv/tb_v$variant$plant
mkdir -p "$work"

# "full" is one fully occupied grid, used to measure the multiplier fill
if [ "$plant" = full ]; then
    python3 "$here/gen_case.py" --variant "$variant" --seed $((31 + variant)) --styles full --out "$work/case"
else
    python3 "$here/gen_case.py" --variant "$variant" --seed $((17 + variant)) \
        --styles sparse_a,sparse_b,random,sparse_a,sparse_b --abort 3 --out "$work/case"
fi

rtl="$root/rtl/common/reset_sync.v $root/rtl/common/cdc_handshake.v $root/rtl/common/block_ram.v"
for file in conv conv_params conv_seq conv_loader conv_array conv_lanes conv_lane conv_requant conv_output \
    conv_ram conv_fanout conv_bitmap encoder_multiplier; do
    rtl="$rtl $root/rtl/core/$file.v"
done

# A planted error: empty input rows are no longer held as zero in the line buffers.
if [ "$plant" = plant ]; then
    mkdir -p "$work/rtl"
    sed 's/wire blank = sel_zero | (sel_pad \& (PAD != 0));/wire blank = sel_pad \& (PAD != 0);/' \
        "$root/rtl/core/conv_lane.v" > "$work/rtl/conv_lane.v"
    cmp -s "$root/rtl/core/conv_lane.v" "$work/rtl/conv_lane.v" && { echo "plant did not apply"; exit 2; }
    rtl=$(echo "$rtl" | sed "s#$root/rtl/core/conv_lane.v#$work/rtl/conv_lane.v#")
fi

# A planted error: the bitmaps' chunk copies load a cycle before the take, so the take loads nothing.
if [ "$plant" = plant_load ]; then
    mkdir -p "$work/rtl"
    sed 's/load_copy (.clk(clk), .in(armed)/load_copy (.clk(clk), .in(arm_next)/' \
        "$root/rtl/core/conv_bitmap.v" > "$work/rtl/conv_bitmap.v"
    cmp -s "$root/rtl/core/conv_bitmap.v" "$work/rtl/conv_bitmap.v" && { echo "plant did not apply"; exit 2; }
    rtl=$(echo "$rtl" | sed "s#$root/rtl/core/conv_bitmap.v#$work/rtl/conv_bitmap.v#")
fi

# The lane's MULT18X18D instance, through the netlist model, against its behavioural multiply
sed -e 's/^module conv_lane /module conv_lane_cell /' -e 's/^`ifdef SYNTHESIS/`ifndef LANE_BEHAVIOUR/' \
    "$root/rtl/core/conv_lane.v" > "$work/conv_lane_cell.v"
grep -q '^module conv_lane_cell ' "$work/conv_lane_cell.v" && grep -q '^`ifndef LANE_BEHAVIOUR' "$work/conv_lane_cell.v" \
    || { echo "lane cell copy did not apply"; echo "0 passed, 1 failed"; exit 1; }
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_lane -Mdir "$work/lane_obj" \
    "$here/tb_lane.sv" "$root/rtl/core/conv_lane.v" "$work/conv_lane_cell.v" "$root/tb/netlist/mult18x18d.v" \
    > "$work/lane_build.log" 2>&1 || { tail -20 "$work/lane_build.log"; echo "0 passed, 1 failed"; exit 1; }
"$work/lane_obj/Vtb_lane" > "$work/lane.log"
grep -E '^(ERROR|lane)' "$work/lane.log"
grep -Eq '^1 passed, 0 failed$' "$work/lane.log" || { echo "0 passed, 1 failed"; exit 1; }

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -GVARIANT="$variant" \
    --top-module tb_conv -Mdir "$work/obj" "$here/tb_conv.sv" $rtl > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$work/obj/Vtb_conv" +case="$work/case" | tee "$work/run.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$work/run.log"
