#!/bin/bash
# Four-state checks of trf_top

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/fourstate
upf=${FOURSTATE_UPF:-flow/upf/trf_top.upf}
mkdir -p "$out"
failed=0

fail() {
    echo "fourstate: $*"
    echo "fourstate: FAIL"
    exit 1
}

[ $# -eq 0 ] || fail "netlists are run by tests/fourstate/run_netlist.sh"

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

view=rtl
sources=(rtl/*.sv macros/*.v tb/models/asap7_cells.v)
tests=${FOURSTATE_TESTS:-upf reset reset_idle power power_late power_reset}

# List the design names in the UPF
echo "fourstate: reading $upf"
tclsh tests/fourstate/upf_names.tcl "$upf" > "$out/upf_names.txt" || fail "$upf does not read"
echo "fourstate: $(grep -cv '^strategy\|^sense\|^clamp' "$out/upf_names.txt") design names in the UPF"

# Compile
echo "fourstate: compiling the $view view"
iverilog -g2012 -s trf_top_fourstate_tb -o "$out/$view.vvp" \
    tests/fourstate/trf_*.sv "${sources[@]}" > "$out/$view.compile.log" 2>&1
status=$?
grep -v 'sorry:\|simple binary +/-\|timescale' "$out/$view.compile.log" | awk '!seen[$0]++' | head -n 20
[ $status -eq 0 ] || fail "$view view does not compile (see $out/$view.compile.log)"

# Run each test
# The late run returns each credit 60 cycles after its record, so that the drain ends on its
# 1,024-cycle limit with records held at zero credit, and credits return while the lanes are off.
for name in $tests; do
    test=${name%_late}
    delay=6
    [ "$name" = "$test" ] || delay=60
    echo "fourstate: running $name on the $view view"
    log=$out/$view.$name.log
    timeout 300 vvp -n -M "$out" -m trf_fourstate "$out/$view.vvp" +test=$test \
        +credit_delay=$delay +names="$out/upf_names.txt" > "$log" 2>&1
    status=$?
    grep -v 'Not enough words in the file' "$log" > "$log.shown"
    if [ "$(wc -l < "$log.shown")" -gt 60 ]; then
        { head -n 50 "$log.shown"; echo "..."; tail -n 5 "$log.shown"; } | sed 's/^/  /'
    else
        sed 's/^/  /' "$log.shown"
    fi
    if [ $status -ne 0 ]; then
        echo "fourstate: $name ended with status $status"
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
