#!/bin/sh
# Register port bench over a few seeds
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/units/regs
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module kl_regs_tb -Mdir "$build/obj" -o bench \
    "$root/rtl/kl_pkg.sv" "$root/rtl/kl_sync.sv" "$root/rtl/kl_reset_sync.sv" "$root/rtl/kl_regs.sv" \
    "$root/tests/units/kl_regs_tb.sv" > /dev/null
for seed in 1 2 3 4; do
    "$build/obj/bench" +verilator+seed+$seed | grep -E "ERROR|PASS|FAIL|before" | head -20 > "$build/seed$seed.log"
    cat "$build/seed$seed.log"
    grep -q "^PASS" "$build/seed$seed.log"
done
