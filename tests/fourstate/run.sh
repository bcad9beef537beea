#!/bin/bash
# Four-state checks of trf_top

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/fourstate
mkdir -p "$out"
failed=0

fail() {
    echo "fourstate: $*"
    echo "fourstate: FAIL"
    exit 1
}

# Check the tools
for tool in iverilog vvp iverilog-vpi gcc tclsh timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Build the probes
echo "fourstate: building the VPI probes"
include=$(iverilog-vpi --cflags | tr ' ' '\n' | grep '^-I' | head -n 1)
libraries=$(iverilog-vpi --ldflags)
gcc -O2 -fPIC -Wall $include -o "$out/trf_fourstate.vpi" tests/fourstate/trf_fourstate_vpi.c \
    $libraries -lvpi || fail "the VPI probes do not build"

# Pick the design sources
if [ $# -eq 0 ]; then
    view=rtl
    sources=(rtl/*.sv macros/*.v tb/models/asap7_cells.v)
    defines=()
    tests="upf reset power"
else
    view=gate
    [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
    cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
    for netlist in "$@"; do
        [ -f "$netlist" ] || fail "no netlist $netlist"
    done
    ls "$cells"/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no cell models in $cells"
    sources=("$@" macros/*.v "$cells"/asap7sc7p5t_*.v "$cells"/empty.v)

    # Rename the RVT models for every other threshold that the netlists use, since the kit
    # ships behavioural models for RVT only and the cells differ only in timing.
    for flavour in $(grep -oh '_ASAP7_75t_[A-Z]*\b' "$@" | sort -u | sed 's/_ASAP7_75t_//'); do
        [ "$flavour" = R ] && continue
        echo "fourstate: modelling the $flavour cells with the RVT models"
        for model in "$cells"/asap7sc7p5t_*.v; do
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e '/^primitive/,/^endprimitive/d' \
                "$model" > "$out/$(basename "$model" .v)_$flavour.v"
            sources+=("$out/$(basename "$model" .v)_$flavour.v")
        done
    done
    defines=(-DGATE_LEVEL)
    tests="reset power"
fi

# List the design names in the UPF
if [[ $tests == *upf* ]]; then
    echo "fourstate: reading flow/upf/trf_top.upf"
    tclsh tests/fourstate/upf_names.tcl flow/upf/trf_top.upf > "$out/upf_names.txt" \
        || fail "flow/upf/trf_top.upf does not read"
    echo "fourstate: $(grep -cv '^sense\|^clamp' "$out/upf_names.txt") design names in the UPF"
fi

# Compile
echo "fourstate: compiling the $view view"
iverilog -g2012 "${defines[@]}" -s trf_top_fourstate_tb -o "$out/$view.vvp" \
    tests/fourstate/trf_*.sv "${sources[@]}" > "$out/$view.compile.log" 2>&1
status=$?
grep -v 'sorry:\|simple binary +/-\|timescale' "$out/$view.compile.log" | awk '!seen[$0]++' | head -n 20
[ $status -eq 0 ] || fail "$view view does not compile (see $out/$view.compile.log)"

# Run each test
for test in $tests; do
    echo "fourstate: running $test on the $view view"
    log=$out/$view.$test.log
    timeout 120 vvp -n -M "$out" -m trf_fourstate "$out/$view.vvp" +test=$test \
        +names="$out/upf_names.txt" > "$log" 2>&1
    status=$?
    grep -v 'Not enough words in the file' "$log" | sed 's/^/  /' | head -n 60
    if [ $status -ne 0 ]; then
        echo "fourstate: $test ended with status $status"
        failed=1
    elif ! grep -qx "fourstate $test: PASS" "$log"; then
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "fourstate: FAIL"
    exit 1
fi
echo "fourstate: PASS"
