#!/bin/bash
# Flat timing of the die, both modes at both corners

cd "$(dirname "$0")/../.." || exit 2
out=${CHECK_OUT:-build/checks}
mkdir -p "$out"
summary=$out/${CHECK_REPORT:-check_flat_timing}.txt

# Time one mode at one corner in a session of its own
session() {
    local mode=$1 corner=$2
    local spef_top spef_lane
    if [ "$corner" = slow ]; then
        spef_top=${TOP_SPEF_SLOW:-} spef_lane=${LANE_SPEF_SLOW:-}
    else
        spef_top=${TOP_SPEF_FAST:-} spef_lane=${LANE_SPEF_FAST:-}
    fi
    local name=flat_timing_${mode}_${corner}
    SIGNOFF_MODE=$mode CHECK_CORNER=$corner TOP_SPEF=$spef_top LANE_SPEF=$spef_lane CHECK_REPORT= \
        sta -no_splash -exit scripts/checks/flat_timing.tcl 2>&1 | tee "$out/$name.log" | grep --line-buffered "^$name: [^ ]"
    echo "${PIPESTATUS[0]}" > "$out/$name.status"
}

# Run the slow and fast sessions of a mode side by side
echo "check_flat_timing: top netlist ${TOP_NETLIST:-none}, lane netlist ${LANE_NETLIST:-none}"
for mode in func shift; do
    rm -f "$out/flat_timing_${mode}_slow.status" "$out/flat_timing_${mode}_fast.status"
    echo "check_flat_timing: timing $mode mode at the slow and fast corners"
    session "$mode" slow &
    session "$mode" fast &
    wait
done

# Collect the verdicts
failed=0
{
    echo "check_flat_timing"
    echo
    echo "top netlist ${TOP_NETLIST:-none}"
    echo "lane netlist ${LANE_NETLIST:-none}"
    echo "slow parasitics ${TOP_SPEF_SLOW:-none}, ${LANE_SPEF_SLOW:-none}"
    echo "fast parasitics ${TOP_SPEF_FAST:-none}, ${LANE_SPEF_FAST:-none}"
    echo
} > "$summary"
for mode in func shift; do
    for corner in slow fast; do
        name=flat_timing_${mode}_${corner}
        status=$(cat "$out/$name.status" 2>/dev/null)
        if [ "$status" != 0 ]; then
            failed=1
        fi
        if ! grep -q "^$name: \(every item passed\|[0-9]* items failed\)" "$out/$name.log" 2>/dev/null; then
            echo "$name: FAIL the session ended early (status ${status:-none}), see $out/$name.log" | tee -a "$summary"
            failed=1
        fi
        grep "^$name: \(ok\|FAIL\) " "$out/$name.log" >> "$summary" 2>/dev/null
        grep "^$name: [a-z]* TNS \|^$name: [a-z]* WNS of the port paths " "$out/$name.log" >> "$summary" 2>/dev/null
    done
done
if [ $failed = 0 ]; then
    echo "check_flat_timing: every session passed" | tee -a "$summary"
else
    echo "check_flat_timing: FAIL" | tee -a "$summary"
fi
echo "check_flat_timing: report in $summary, session reports and logs beside it"
exit $failed
