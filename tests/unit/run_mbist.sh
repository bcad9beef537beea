#!/bin/bash
# Memory test unit tests
set -u
cd "$(dirname "$0")/../.."

out=build/unit/mbist
mkdir -p $out
echo "compiling trf_mbist_tb"
iverilog -g2012 -o $out/trf_mbist_tb.vvp -s trf_mbist_tb \
  tests/unit/trf_mbist_tb.sv \
  rtl/trf_mbist_march.sv rtl/trf_test_ctrl.sv rtl/trf_sync.sv \
  rtl/trf_sram_sp256x128.sv rtl/trf_sram_sp64x256.sv rtl/trf_sram_rf128x64.sv \
  macros/fakeram_256x128.v macros/fakeram7_64x256.v macros/fakeregfile_128x64.v || { echo FAIL; exit 1; }

failed=0

# Run one case and keep its verdict
run_case() {
  local name=$1
  shift
  echo "running $name"
  vvp -n $out/trf_mbist_tb.vvp "$@" > $out/$name.log 2>&1
  grep '^\[tb\]' $out/$name.log
  if [ "$(grep -E '^(PASS|FAIL)' $out/$name.log | tail -n 1)" = "PASS" ]; then
    echo "$name: PASS"
  else
    echo "$name: FAIL"
    failed=1
  fi
}

run_case clean
run_case stuck_trace +stuck_macro=trace +stuck_addr=37 +stuck_bit=5 +stuck_value=0
run_case stuck_rename +stuck_macro=rename +stuck_addr=100 +stuck_bit=63 +stuck_value=1
run_case stuck_desc +stuck_macro=desc +stuck_addr=63 +stuck_bit=255 +stuck_value=0
run_case stuck_fstate +stuck_macro=fstate +stuck_addr=0 +stuck_bit=0 +stuck_value=1

if [ $failed -eq 0 ]; then
  echo PASS
else
  echo FAIL
  exit 1
fi
