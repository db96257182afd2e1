#!/bin/sh
# Pass-through bench; the clock gate cell model may be given as the first argument
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
model=${1:-$root/tb/models/ICGx1_ASAP7_75t_L.sv}
build=$root/build/units/node_pipe
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module kl_node_pipe_tb -Mdir "$build/obj" -o bench \
    "$model" "$root/rtl/kl_clock_gate.sv" "$root/rtl/kl_node_pipe.sv" "$root/tests/units/kl_node_pipe_tb.sv" > /dev/null
"$build/obj/bench" | grep -E "ERROR|PASS|FAIL" | head -20 > "$build/run.log"
cat "$build/run.log"
grep -q "^PASS" "$build/run.log"
