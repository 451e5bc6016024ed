#!/bin/sh
# usage: tests/ring/run.sh [output directory]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/tests/ring}
mkdir -p "$out"
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN --Mdir "$out" \
  --top-module ring_tb -o ring_tb \
  "$root/tests/ring/ring_tb.sv" "$root/rtl/wge_ring.sv" "$root/rtl/wge_sync.sv" \
  "$root/rtl/wge_clock_gate.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.v" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/ring_tb"
"$out/ring_tb" +clk_half=3.7
"$out/ring_tb" +late_ring
"$out/ring_tb" +late_open
