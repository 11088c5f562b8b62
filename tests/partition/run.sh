#!/bin/sh
# Partition unit test: lint, then build and run the testbench with Verilator
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/partition_tb"
cd "$root"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

design="rtl/ldpc_pkg.sv rtl/common/ldpc_clock_gate.sv rtl/macros/fakeram7_64x256.sv
        rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram7_256x32.sv rtl/partition/*.sv"

echo "lint: ldpc_partition"
verilator --lint-only -Wall --top-module ldpc_partition tests/partition/lint.vlt $design \
  tests/partition/ICGx1_ASAP7_75t_R.sv

echo "build: ldpc_partition_tb"
mkdir -p "$build"
verilator --binary --timing -j 4 --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ldpc_partition_tb -Mdir "$build" -o tb $design \
  tests/partition/ICGx1_ASAP7_75t_R.sv tests/partition/ldpc_partition_tb.sv >"$build/build.log" 2>&1 ||
  { tail -20 "$build/build.log"; echo "FAIL: build"; exit 1; }

for test in decode any_merge reset; do
  echo "run: ldpc_partition_tb +test=$test"
  "$build/tb" +test=$test | tee "$build/$test.log"
  tail -n 5 "$build/$test.log" | grep -q "^BENCH PASS" || { echo "FAIL: bench, $test"; exit 1; }
done
