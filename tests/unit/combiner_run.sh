#!/bin/bash
# builds and runs the combiner unit testbench: combiner_run.sh LANES [--full]
set -euo pipefail
lanes=${1:-32}
shift || true
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/combiner/lanes$lanes
mkdir -p "$build"
python3 "$root/tests/unit/combiner_vectors.py" --lanes "$lanes" --stim "$build/stim.txt" --expect "$build/expect.txt" "$@"
verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module combiner_tb -GLANES="$lanes" -Mdir "$build/obj" \
  "$root/tests/unit/combiner_tb.sv" "$root"/rtl/*.sv \
  "$root/tb/models/fakeram7_256x32.sv" "$root/tb/models/fakeram_256x64.sv" \
  "$root/tests/unit/models/icg_cell.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/Vcombiner_tb" +stim="$build/stim.txt" +expect="$build/expect.txt"
