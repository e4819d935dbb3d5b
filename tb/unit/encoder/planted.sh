#!/bin/sh
# Plants one error per test in a copy of the RTL and checks that the test catches it
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${OUT:-$root/build/encoder/planted}
mkdir -p "$work"
caught=0
missed=0

# test cases, file, original text, planted text
count=0
plant() {
    tests=$1; unit=$2; file=$3; from=$4; to=$5
    count=$((count + 1))
    [ -n "${ONLY:-}" ] && [ "$unit" != "$ONLY" ] && return
    dir=$work/$count-$(echo "$tests-$file" | tr ':/ ' '___')
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "$root"/rtl/core/encoder*.v "$root"/rtl/core/grid_ctrl.v "$dir/rtl/"
    if ! grep -qF -- "$from" "$dir/rtl/$file"; then
        echo "plant not applied in $file: $from"
        missed=$((missed + 1))
        return
    fi
    python3 - "$dir/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
    if [ "$unit" = encoder ]; then
        RTL=$dir/rtl OUT=$dir/tb CASES="$tests" REBUILD=1 "$root/tb/unit/encoder/run.sh" > "$dir/run.log" 2>&1
    else
        RTL=$dir/rtl OUT=$dir/tb VARIANTS="$tests" "$root/tb/unit/grid_ctrl/run.sh" > "$dir/run.log" 2>&1
    fi
    if [ $? -ne 0 ]; then
        echo "caught: $tests ($file: $to)"
        grep -E "FAIL|ERROR" "$dir/run.log" | head -3 | sed 's/^/    /'
        caught=$((caught + 1))
    else
        echo "MISSED: $tests ($file: $to)"
        missed=$((missed + 1))
    fi
}

plant "0:basic" encoder encoder_divider.v "(~sum + 21'd1) + {15'd0, count} - 21'd1" "(~sum + 21'd1)"
plant "0:requant" encoder encoder_lanes.v "limit <= 8'd255 - zero_point;" "limit <= 8'd254 - zero_point;"
plant "0:cap" encoder encoder.v "localparam MAX_PILLARS = 8192;" "localparam MAX_PILLARS = 8191;"
plant "0:full" encoder encoder.v "dropped_pillars_full <= occupied_cells - {4'd0, encoded};" "dropped_pillars_full <= occupied_cells - {4'd0, encoded} - 18'd1;"
plant "1:basic" encoder encoder.v "cell_index = {row, 8'd0} + {2'd0, row, 6'd0} + {9'd0, col};" "cell_index = {row, 8'd0} + {3'd0, row, 5'd0} + {9'd0, col};"
plant "2:basic" encoder encoder.v "localparam ROWS = (VARIANT == 1) ? 320 : (VARIANT == 2) ? 544 : 512;" "localparam ROWS = (VARIANT == 1) ? 320 : 512;"
plant "0:perf" encoder encoder.v "wire issue_can_start = centroid_valid & (results_reserved < RESULT_CREDITS);" "wire issue_can_start = centroid_valid & (results_reserved == 6'd0);"
plant "0:requant" encoder encoder.v "wire reg_in_zp = access_addr == 16'h1460;" "wire reg_in_zp = access_addr == 16'h1461;"
plant "0:basic" encoder encoder_lanes.v "product_q4 <= {high_q3, 17'd0}" "product_q4 <= {high_q3[25:0], 18'd0}"
plant "0:requant" encoder encoder_lanes.v "fine_over = fine_over | fine[10];" "fine_over = fine_over;"
plant "0:basic" encoder encoder_lanes.v "if (take_update && (first_s5 || greater))" "if (take_update && greater)"
plant "0" grid_ctrl grid_ctrl.v "localparam [543:0] ALL_ROWS = {{(544 - ROWS){1'b0}}, {ROWS{1'b1}}};" "localparam [543:0] ALL_ROWS = {{(545 - ROWS){1'b0}}, {(ROWS - 1){1'b1}}};"
plant "0" grid_ctrl grid_ctrl.v "if (state[0] == IN_CONV && conv_seen[0] && !conv_held[0]) begin" "if (state[0] == IN_CONV && !conv_held[0]) begin"
plant "0" grid_ctrl grid_ctrl.v "                    if (row_marked) begin" "                    if (row_marked || scan_row == 10'd0) begin"
plant "1" grid_ctrl grid_ctrl.v "{3'd0, scan_row, 11'd0} + {5'd0, scan_row, 9'd0}" "{3'd0, scan_row, 11'd0} + {6'd0, scan_row, 8'd0}"
plant "0:both" encoder encoder.v "pillars_total <= {1'b0, pillars0} + {1'b0, pillars1};" "pillars_total <= {1'b0, pillars0 + pillars1};"
plant "0:basic" encoder encoder.v "roi_ymin <= sweep_bank ? roi_b1[47:32] : roi_b0[47:32];" "roi_ymin <= roi_b0[47:32];"
plant "0:basic" encoder encoder.v "- {5'd0, scatter_done_held};" "- {5'd0, 1'b0};"
plant "0:requant" encoder encoder_lanes.v "(coarse_step_q5 <= 3'd2 && above_q5[2])" "(coarse_step_q5 <= 3'd1 && above_q5[2])"
plant "0:basic" encoder encoder.v "results_ready <= (result_level + {8'd0, skid_count} >= 10'd8);" "results_ready <= (result_level >= 10'd8);"
plant "0:perf" encoder encoder.v "skid_room <= (skid_count_next != 2'd2);" "skid_room <= 1'b1;"
plant "0" grid_ctrl grid_ctrl.v "row_mark_row[9:5] != g)" "row_mark_row[9:6] != g / 2)"
plant "0:basic" encoder encoder.v "end else if (setup_active && !reg_read) begin" "end else if (setup_active) begin"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
