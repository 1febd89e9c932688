#!/bin/bash
# builds and runs the tracker unit testbench: tracker_run.sh [--seed N]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/combiner/tracker
mkdir -p "$build"
python3 "$root/tests/unit/tracker_vectors.py" --stim "$build/stim.txt" "$@"
verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  --top-module tracker_tb -Mdir "$build/obj" \
  "$root/tests/unit/tracker_tb.sv" "$root"/rtl/*.sv \
  "$root/tb/models/fakeram7_256x32.sv" "$root/tb/models/fakeram_256x64.sv" \
  "$root/tests/unit/models/icg_cell.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/Vtracker_tb" +stim="$build/stim.txt"
