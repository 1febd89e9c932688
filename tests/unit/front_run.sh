#!/bin/bash
# builds and runs the front unit testbench: front_run.sh LANES [plusargs]
set -euo pipefail
lanes=${1:-32}
shift || true
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/front/lanes$lanes
mkdir -p "$build"
rtl="front capture capture_buffer stall_tree lane_feed derotator sine_table word_split replica_store correlator lane
     clock_gate sram_256x64 sram_256x32"
sources=()
for module in $rtl; do
  sources+=("$root/rtl/$module.sv")
done
verilator --binary --timing -j 4 -CFLAGS -O1 --timescale 1ns/1ps -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module front_tb -GLANES="$lanes" -Mdir "$build/obj" \
  "$root/tests/unit/front_tb.sv" "${sources[@]}" \
  "$root/tb/models/fakeram7_256x32.sv" "$root/tb/models/fakeram_256x64.sv" \
  "$root/tests/unit/models/icg_cell.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/Vfront_tb" "$@"
