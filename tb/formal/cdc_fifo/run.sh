#!/bin/sh
# Formal check of cdc_fifo under SymbiYosys
# usage: run.sh [--plant] [--prove] [--skew]
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/formal/cdc_fifo
out=${BUILD_DIR:-$root/build/formal/cdc_fifo}
export TMPDIR=${TMPDIR:-/tmp}
passed=0
failed=0
plant=0
prove=0
skew=0
for option in "$@"; do
    case $option in
        --plant) plant=1 ;;
        --prove) prove=1 ;;
        --skew) skew=1 ;;
        *) echo "unknown option $option"; exit 2 ;;
    esac
done
mkdir -p "$out"

# depths in solver steps, as set in cdc_fifo.sby
bmc_depth=$(sed -n 's/^bmc: depth //p' "$here/cdc_fifo.sby")
warm_depth=$(sed -n 's/^warm: depth //p' "$here/cdc_fifo.sby")

# run LABEL TASK RTL LIMIT: one sby task on the library or a copy of it,
# leaving the word from sby's status file in status and the time in seconds
run() {
    label=$1
    task=$2
    rtl=$3
    limit=$4
    dir=$out/$label
    sed -e "s|^\.\./\.\./\.\./rtl/common/cdc_fifo\.v$|$rtl|" \
        -e "s|^cdc_fifo_formal\.sv$|$here/cdc_fifo_formal.sv|" "$here/cdc_fifo.sby" > "$dir.sby"
    start=$(date +%s)
    timeout "$limit" sby -f -d "$dir" "$dir.sby" "$task" > "$dir.log" 2>&1
    seconds=$(($(date +%s) - start))
    status=$(cut -d ' ' -f 1 "$dir/status" 2>/dev/null)
    status=${status:-TIMEOUT}
}

# first failed assertion of a run, as its line in the wrapper and the step
first_failure() {
    line=$(grep -m 1 'failed assertion' "$out/$1.log")
    [ -n "$line" ] || return 0
    echo "$line" | sed 's/.*cdc_fifo_formal\.sv:\([0-9]*\)\..*/line \1/' | tr -d '\n'
    echo "$line" | sed -n 's/.* step \([0-9]*\)$/, step \1/p'
}

# check LABEL TASK DEPTH: a run that must pass
check() {
    run "$1" "$2" "$root/rtl/common/cdc_fifo.v" 600
    if [ "$status" = PASS ]; then
        echo "$1: pass, bounded to $3 steps, not a proof ($seconds s)"
        passed=$((passed + 1))
    else
        echo "$1: $status ($seconds s) $(first_failure "$1"), see $out/$1.log"
        failed=$((failed + 1))
    fi
}

# reach LABEL: a cover run, every goal of which must be reached
reach() {
    run "$1" "$1" "$root/rtl/common/cdc_fifo.v" 600
    if [ "$status" = PASS ]; then
        echo "$1: every goal reached ($seconds s)"
        passed=$((passed + 1))
    else
        echo "$1: $status ($seconds s), see $out/$1.log"
        failed=$((failed + 1))
    fi
}

check bmc bmc "$bmc_depth"
check warm warm "$warm_depth"
reach cover_power
reach cover

# Unbounded proofs by PDR, of the order properties, of the no-loss property
# and of all of them, and a k-induction attempt, side by side. Anything short
# of a proof counts as a failure. With --skew the order and no-loss proofs
# are also run on the late model below.
# prove_one LABEL TASK RTL: one proof in the background, its line in a file
prove_one() {
    (
        run "$1" "$2" "$3" "${PROVE_LIMIT:-600}"
        if [ "$status" = PASS ]; then
            echo "$1: proved ($seconds s)"
        else
            echo "$1: $status, no proof after $seconds s $(first_failure "$1")"
        fi > "$out/$1.result"
    ) &
}

# proofs_done: wait for the proofs and count their lines
proofs_done() {
    wait
    for result in "$out"/*.result; do
        [ -f "$result" ] || continue
        cat "$result"
        if grep -q ': proved (' "$result"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
}

rm -f "$out"/*.result
if [ "$prove" -eq 1 ]; then
    for task in prove_order prove_loss prove induction; do
        prove_one "$task" "$task" "$root/rtl/common/cdc_fifo.v"
    done
fi

# copy NAME PATTERN: a copy of the FIFO with one line changed
copy() {
    mkdir -p "$out/$1"
    sed "$2" "$root/rtl/common/cdc_fifo.v" > "$out/$1/cdc_fifo.v"
    if cmp -s "$root/rtl/common/cdc_fifo.v" "$out/$1/cdc_fifo.v"; then
        echo "$1: did not apply"
        failed=$((failed + 1))
        return 1
    fi
}

# Planted faults, each of which must be caught: full rises one push late,
# the Gray code skips a bit, and the read side ignores a write side reset.
# The first two are judged by the bounded runs. The third needs a reset and
# a reopen, which is deeper than those bounds, and is judged by the guard
# proof below, which it must break.
plant() {
    name=$1
    copy "$name" "$2" || return
    shift 2
    for task in "$@"; do
        run "$name-$task" "$task" "$out/$name/cdc_fifo.v" 600
        [ "$status" = FAIL ] && break
    done
    if [ "$status" = FAIL ]; then
        echo "$name: caught by $task at $(first_failure "$name-$task") ($seconds s)"
        passed=$((passed + 1))
    else
        echo "$name: not caught ($status)"
        failed=$((failed + 1))
    fi
}

if [ "$plant" -eq 1 ]; then
    plant plant_full \
        's/^            full <= push ? (wr_gray_plus1 == full_pattern) : (wr_gray == full_pattern);$/            full <= wr_gray == full_pattern;/' \
        warm bmc
    plant plant_gray 's/^        to_gray = value ^ (value >> 1);$/        to_gray = value ^ (value >> 2);/' warm bmc
    plant plant_flush 's/^    wire rd_flush = rd_rst | rd_down | wr_down_sync\[1\];$/    wire rd_flush = rd_rst | rd_down;/' \
        guard_prove

    # The open-side guard of the memory write enable. The proof shows that a
    # memory written without the guard never shows a word that differs
    # while rd_valid is high. The copy without the guard is also run through
    # the bounded checks, and that outcome is reported, not counted.
    run guard guard_prove "$root/rtl/common/cdc_fifo.v" 600
    if [ "$status" = PASS ]; then
        echo "guard: proved redundant, no differing word is ever shown ($seconds s)"
        passed=$((passed + 1))
    else
        echo "guard: $status ($seconds s) $(first_failure guard)"
        failed=$((failed + 1))
    fi
    run guard_cover guard_cover "$root/rtl/common/cdc_fifo.v" 600
    if [ "$status" = PASS ]; then
        echo "guard_cover: a closed write, and a word pushed after one delivered ($seconds s)"
        passed=$((passed + 1))
    else
        echo "guard_cover: $status ($seconds s), see $out/guard_cover.log"
        failed=$((failed + 1))
    fi
    if copy noguard 's/^        if (~full & ~wr_closed)$/        if (~full)/'; then
        for task in bmc warm; do
            run "noguard-$task" "$task" "$out/noguard/cdc_fifo.v" 600
            if [ "$status" = PASS ]; then
                echo "noguard $task: no property fails within the bound ($seconds s)"
            else
                echo "noguard $task: $status ($seconds s) $(first_failure "noguard-$task")"
            fi
        done
    fi
fi

# Late synchronizers. Each synchronizer is an ordinary register above, so a
# down level and the pointer zeroed with it reach the other side at the same
# edge. late_sync.vh lets any first synchronizer flip-flop resolve one edge
# late, bit by bit, in a copy of the FIFO, and the runs below must still
# pass, with the write reset's delivery window one read edge longer.
# skew_copy SOURCE NAME: the late model pasted into a copy of SOURCE
skew_copy() {
    mkdir -p "$out/$2"
    awk -v model="$here/late_sync.vh" '
        /^endmodule$/ { while ((getline line < model) > 0) print line; print ""; }
        { print }' "$1" | sed \
        -e 's/^\(        rd_down_sync <= {rd_down_sync\[0\], \)rd_down_arriving};$/\1rd_down_skewed};/' \
        -e 's/^\(        rd_ack_sync <= {rd_ack_sync\[0\], \)rd_ack};$/\1rd_ack_skewed};/' \
        -e 's/^\(        wr_down_sync <= {wr_down_sync\[0\], \)wr_down_arriving};$/\1wr_down_skewed};/' \
        -e 's/^\(        wr_ack_sync <= {wr_ack_sync\[0\], \)wr_ack};$/\1wr_ack_skewed};/' \
        -e 's/^        rd_gray_meta <= rd_gray;$/        rd_gray_meta <= rd_gray_skewed;/' \
        -e 's/^        wr_gray_meta <= wr_gray;$/        wr_gray_meta <= wr_gray_skewed;/' > "$out/$2/cdc_fifo.v"
    if [ "$(grep -c '_skewed[;}]' "$out/$2/cdc_fifo.v")" -ne 6 ]; then
        echo "$2: late model did not apply"
        failed=$((failed + 1))
        return 1
    fi
}

if [ "$skew" -eq 1 ] && skew_copy "$root/rtl/common/cdc_fifo.v" late; then
    for task in skew skew_power; do
        run "$task" "$task" "$out/late/cdc_fifo.v" 600
        depth=$(sed -n "s/^$task: depth //p" "$here/cdc_fifo.sby")
        if [ "$status" = PASS ]; then
            echo "$task: pass, bounded to $depth steps, not a proof ($seconds s)"
            passed=$((passed + 1))
        else
            echo "$task: $status ($seconds s) $(first_failure "$task")"
            failed=$((failed + 1))
        fi
    done
    if [ "$prove" -eq 1 ]; then
        for task in skew_order skew_loss; do
            prove_one "$task" "$task" "$out/late/cdc_fifo.v"
        done
    fi
fi

# The skew plant takes the extra write pointer stage out again, and the late
# model must catch it. The open start cannot set the stage that the plant
# leaves unused, so it is judged from power-up.
if [ "$plant" -eq 1 ] && copy plant_wait 's/^        wr_gray_sync <= wr_gray_wait;$/        wr_gray_sync <= wr_gray_meta;/' &&
    skew_copy "$out/plant_wait/cdc_fifo.v" plant_skew; then
    task=skew_power
    run "plant_skew-$task" "$task" "$out/plant_skew/cdc_fifo.v" 600
    if [ "$status" = FAIL ]; then
        echo "plant_skew: caught by $task at $(first_failure "plant_skew-$task") ($seconds s)"
        passed=$((passed + 1))
    else
        echo "plant_skew: not caught ($status)"
        failed=$((failed + 1))
    fi
fi

[ "$prove" -eq 1 ] && proofs_done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
