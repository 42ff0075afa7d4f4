#!/bin/sh
# ============================================================================
# run.sh: build and run the latency testbench
# ============================================================================

set -e
cd "$(dirname "$0")/../.."

build=build/latency
bound=${LATENCY_BOUND:-9}
sources="rtl/dte_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/dte_pkg.sv$') sim/fakeregfile_128x64.sv"

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module latency_tb --Mdir "$build" -o latency_tb \
  $sources tests/latency/latency_tb.sv > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

"$build/latency_tb" +bound="$bound"
