#!/bin/bash
# Four-state checks of the trf_top netlist

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/fourstate_netlist
flow_results=${FLOW_RESULTS:-build/flow/results/asap7}
top=auto
lane=auto
lane_rtl=rtl
require_flow=0
runs="reset reset_idle power power_late power_reset"
reset_cycles=1500
power_limit=30000

fail() {
    echo "fourstate-netlist: $*"
    echo "fourstate-netlist: FAIL"
    exit 1
}

usage() {
    echo "usage: $0 [--top FILE] [--lane FILE|rtl] [--lane-rtl DIR] [--runs 'reset reset_idle power power_late power_reset'] [--require-flow]"
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --top) [ $# -ge 2 ] || usage; top=$2; shift 2 ;;
        --lane) [ $# -ge 2 ] || usage; lane=$2; shift 2 ;;
        --lane-rtl) [ $# -ge 2 ] || usage; lane_rtl=$2; shift 2 ;;
        --runs) [ $# -ge 2 ] || usage; runs=$2; shift 2 ;;
        --require-flow) require_flow=1; shift ;;
        *) usage ;;
    esac
done

[ -n "$runs" ] || fail "no run selected"
for name in $runs; do
    case $name in reset|reset_idle|power|power_late|power_reset) ;; *) fail "no run $name" ;; esac
done

mkdir -p "$out"
failed=0

# Check the tools and the kit
for tool in iverilog vvp iverilog-vpi gcc yosys sha256sum timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7
ls "$kit"/verilog/stdcell/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no cell models in $kit/verilog/stdcell"

# Pick the top netlist, the latest flow stage first
if [ "$top" = auto ]; then
    for stage in 6_final 1_2_yosys; do
        if [ -s "$flow_results/trf_top/base/$stage.v" ]; then
            top=$flow_results/trf_top/base/$stage.v
            break
        fi
    done
fi
if [ "$top" = auto ]; then
    [ $require_flow -eq 0 ] || fail "no flow netlist of trf_top in $flow_results/trf_top/base"
    top=$out/trf_top.v
    echo "fourstate-netlist: no flow netlist of trf_top yet, using the stand-in synthesis"

    # Synthesize the stand-in when its sources change
    mkdir -p "$out/lib"
    { sha256sum rtl/*.sv tests/fourstate/synth_top.tcl; yosys -V; } | sha256sum > "$out/synth.sum.new"
    if [ -s "$top" ] && cmp -s "$out/synth.sum.new" "$out/synth.sum"; then
        echo "fourstate-netlist: stand-in netlist is up to date"
        rm "$out/synth.sum.new"
    else
        echo "fourstate-netlist: synthesizing the stand-in netlist (yosys, read_slang, ASAP7 SS libraries)"
        for vt in RVT LVT SLVT; do
            for group in AO OA INVBUF SIMPLE; do
                for library in "$kit"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz; do
                    [ -f "$library" ] || fail "no $group $vt library in $kit/lib/NLDM"
                    gzip -dc "$library" > "$out/lib/$(basename "$library" .gz)"
                done
            done
            cp "$kit"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib "$out/lib/" || fail "no SEQ $vt library"
        done
        cp "$kit"/lib/NLDM/fakeram7_64x256.lib "$out/lib/" || fail "no fakeram7_64x256 library"

        # Write the lane's port list without its parameter, as the lane's abstract has none
        { echo "module trf_lane ("
          sed -n '/^module trf_lane\b/,/^);/p' rtl/trf_lane.sv | sed '1,/^) (/d'
          echo "endmodule"; } > "$out/trf_lane_stub.sv"
        grep -q 'output logic \[127:0\] rec_data' "$out/trf_lane_stub.sv" || fail "the lane stub has no rec_data"

        rm -f "$top"
        NETLIST_DIR=$out timeout 1200 yosys -q -l "$out/synth.log" -c tests/fourstate/synth_top.tcl \
            > "$out/synth.out" 2>&1 || { tail -n 20 "$out/synth.out"; fail "stand-in synthesis failed (see $out/synth.log)"; }
        [ -s "$top" ] || fail "stand-in synthesis wrote no netlist"
        mv "$out/synth.sum.new" "$out/synth.sum"
    fi
fi
[ -s "$top" ] || fail "no top netlist $top"
grep -q '^module trf_top\b' "$top" || fail "$top has no module trf_top"
grep -q '^\s*trf_lane\b' "$top" || fail "$top has no trf_lane instance"
grep -q '^module trf_lane\b' "$top" && fail "$top defines trf_lane, which must be a black box"

# Pick the lane view, a flow netlist where there is one
# Lane RTL hides much of what X does to the lane after power-up, because its if and case
# statements resolve X to a branch, so the lane's netlist is taken whenever the flow has one.
if [ "$lane" = auto ]; then
    lane=rtl
    for stage in 6_final 1_2_yosys; do
        if [ -s "$flow_results/trf_lane/base/$stage.v" ]; then
            lane=$flow_results/trf_lane/base/$stage.v
            break
        fi
    done
fi
[ $require_flow -eq 0 ] || [ "$lane" != rtl ] || fail "no flow netlist of trf_lane in $flow_results/trf_lane/base"
netlists=("$top")
if [ "$lane" = rtl ]; then
    lane_sources=()
    mkdir -p "$out/lane_rtl"
    rm -f "$out"/lane_rtl/*.sv

    # Rename the lane's shared modules where the top netlist defines the same name
    defined=$(grep -ho '^module \\\?[A-Za-z0-9_$.]*' "$top" | awk '{print $2}' | sort -u)
    renames=()
    lane_files=("$lane_rtl"/trf_lane*.sv "$lane_rtl"/trf_sram_sp256x128.sv "$lane_rtl"/trf_sram_rf128x64.sv
                "$lane_rtl"/trf_clock_gate.sv "$lane_rtl"/trf_mbist_march.sv)
    for source in "${lane_files[@]}"; do
        [ -f "$source" ] || fail "no lane source $source"
        module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$source")
        if [ "$module" != trf_lane ] && grep -qx "$module" <<< "$defined"; then
            renames+=(-e "s/\\b$module\\b/${module}_lane_rtl/g")
        fi
    done
    for source in "${lane_files[@]}"; do
        if [ ${#renames[@]} -gt 0 ]; then
            sed "${renames[@]}" "$source" > "$out/lane_rtl/$(basename "$source")"
            lane_sources+=("$out/lane_rtl/$(basename "$source")")
        else
            lane_sources+=("$source")
        fi
    done
    [ ${#renames[@]} -eq 0 ] || echo "fourstate-netlist: $(( ${#renames[@]} / 2 )) lane module names are also in the top netlist, renamed in the lane copy"
    lane_text="lane RTL in $lane_rtl/"
else
    [ -s "$lane" ] || fail "no lane netlist $lane"
    grep -q '^module trf_lane\b' "$lane" || fail "$lane has no module trf_lane"
    lane_sources=("$lane")
    netlists+=("$lane")
    lane_text="lane netlist $lane ($(date -r "$lane" '+%Y-%m-%d %H:%M'), sha256 $(sha256sum "$lane" | cut -c1-12))"
fi

echo "fourstate-netlist: top netlist $top ($(date -r "$top" '+%Y-%m-%d %H:%M'), sha256 $(sha256sum "$top" | cut -c1-12))"
echo "fourstate-netlist: lanes simulated as the $lane_text"

# Copy the cell models for Icarus
# Delay every flop and latch output by 10 ps, because a zero-delay netlist races wherever a
# clock gate or clock buffer delays a flop's clock by a delta step. The kit has models for RVT
# only, so the other thresholds get renamed RVT copies. Their primitives stay inside the
# kit's guards, so that the RVT files define them once.
mkdir -p "$out/cells"
rm -f "$out"/cells/*.v
flavours="R $(grep -oh '_ASAP7_75t_[A-Z]*\b' "${netlists[@]}" | sed 's/_ASAP7_75t_//' | sort -u | grep -vx R)"
cells=()
for flavour in $flavours; do
    for model in "$kit"/verilog/stdcell/asap7sc7p5t_*.v "$kit"/verilog/stdcell/empty.v; do
        copy=$out/cells/$(basename "$model" .v)_$flavour.v
        edits=(-e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /')
        if [ "$flavour" != R ]; then
            edits+=(-e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g")
        fi
        sed "${edits[@]}" "$model" > "$copy"
        cells+=("$copy")
    done
done
delayed=$(grep -c 'buf #0.01 (QN\?,' "$out"/cells/asap7sc7p5t_SEQ_*_R.v)
[ "$delayed" -gt 20 ] || fail "the flop models were not edited as expected ($delayed outputs delayed)"
echo "fourstate-netlist: cell models for flavours $(echo $flavours), $delayed sequential outputs delayed"

# Make sure that every cell of the netlists has a model
grep -ho '^\s*[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*\b' "${netlists[@]}" | awk '{print $1}' | sort -u > "$out/used_cells.txt"
grep -ho '^module [A-Za-z0-9_]*' "${cells[@]}" | awk '{print $2}' | sort -u > "$out/model_cells.txt"
missing=$(comm -23 "$out/used_cells.txt" "$out/model_cells.txt")
[ -z "$missing" ] || fail "no models for $(echo $missing)"

# Build the probes
include=$(iverilog-vpi --cflags | tr ' ' '\n' | grep '^-I' | head -n 1)
libraries=$(iverilog-vpi --ldflags)
gcc -O2 -fPIC -Wall $include -o "$out/trf_fourstate.vpi" tests/fourstate/trf_fourstate_vpi.c \
    $libraries -lvpi || fail "the VPI probes do not build"

# Compile
echo "fourstate-netlist: compiling"
iverilog -g2012 -DGATE_LEVEL -s trf_top_fourstate_tb -o "$out/gate.vvp" tests/fourstate/trf_*.sv \
    "$top" "${lane_sources[@]}" macros/*.v "${cells[@]}" > "$out/gate.compile.log" 2>&1
status=$?
grep -v 'sorry:\|simple binary +/-\|timescale\|Timing checks are not supported' "$out/gate.compile.log" \
    | awk '!seen[$0]++' | head -n 20
[ $status -eq 0 ] || fail "the netlist does not compile (see $out/gate.compile.log)"

# Run the tests in three streams: the resets and power, the late power run, and the reset in the power sequence
# The late run returns each credit 60 cycles after its record, so that the drain ends on its
# 1,024-cycle limit with records held at zero credit, and credits return while the lanes are off.
simulate() {
    local name=$1 test=$2 delay=$3
    echo "fourstate-netlist: started $name"
    timeout 1800 vvp -n -M "$out" -m trf_fourstate "$out/gate.vvp" +test=$test \
        +cycles=$reset_cycles +limit=$power_limit +credit_delay=$delay > "$out/gate.$name.log" 2>&1
    echo $? > "$out/gate.$name.status"
    echo "fourstate-netlist: finished $name"
}
rm -f "$out"/gate.*.log "$out"/gate.*.status
{
    for name in reset reset_idle power; do
        [[ " $runs " == *" $name "* ]] && simulate $name $name 6
    done
} &
first=$!
[[ " $runs " == *" power_late "* ]] && simulate power_late power 60 &
second=$!
[[ " $runs " == *" power_reset "* ]] && simulate power_reset power_reset 6 &
third=$!
wait $first $second $third

for name in $runs; do
    test=${name%_late}
    echo "fourstate-netlist: $name"
    log=$out/gate.$name.log
    status=$(cat "$out/gate.$name.status" 2>/dev/null || echo missing)
    grep -v 'Not enough words in the file' "$log" > "$log.shown"
    if [ "$(wc -l < "$log.shown")" -gt 60 ]; then
        { head -n 50 "$log.shown"; echo "..."; tail -n 5 "$log.shown"; } | sed 's/^/  /'
    else
        sed 's/^/  /' "$log.shown"
    fi
    if [ "$status" != 0 ]; then
        echo "fourstate-netlist: $name ended with status $status"
        failed=1
    elif ! grep -qx "fourstate $test: PASS" "$log"; then
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "fourstate-netlist: FAIL"
    exit 1
fi
echo "fourstate-netlist: PASS"
