#!/bin/bash
# Test access port unit test
set -u
cd "$(dirname "$0")/../.."

out=build/unit/tap
mkdir -p $out
echo "compiling trf_tap_tb"
iverilog -g2012 -o $out/trf_tap_tb.vvp -s trf_tap_tb \
  tests/unit/trf_tap_tb.sv rtl/trf_tap.sv rtl/trf_sync.sv rtl/trf_reset_sync.sv || { echo FAIL; exit 1; }

echo "running trf_tap_tb"
vvp -n $out/trf_tap_tb.vvp > $out/tap.log 2>&1
grep '^\[tb\]' $out/tap.log
if [ "$(grep -E '^(PASS|FAIL)' $out/tap.log | tail -n 1)" = "PASS" ]; then
  echo PASS
else
  echo FAIL
  exit 1
fi
