#!/bin/sh
# Transmit enable from configuration, RTL against its netlist; the planted copy must fail.
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/netlist}

BUILD_DIR=$work sh "$root/tb/netlist/power_up.sh" > "$work.power_up.log" 2>&1
status=$?
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work.power_up.log" | tail -n 1)
if [ -z "$result" ]; then
    echo "no result from the power-up check, see $work.power_up.log"
    echo "0 passed, 1 failed"
    exit 1
fi

BUILD_DIR=$work sh "$root/tb/netlist/power_up.sh" plant > "$work.power_up_plant.log" 2>&1
if [ $? -eq 0 ]; then
    echo "the planted copy without a power-up value passed, see $work.power_up_plant.log"
    echo "$result" | awk '{print $1 " passed, " $4 + 1 " failed"}'
    exit 1
fi
grep -q "plant did not apply" "$work.power_up_plant.log" && {
    echo "the plant did not apply to rtl/shell/mac_tx.v"
    echo "0 passed, 1 failed"
    exit 1
}

echo "$result"
exit $status
