#!/bin/sh
# Builds and runs the control-path unit harness: run_control.sh [BUILD_DIR] [SEEDS]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/control}
seeds=${2:-"1 2 3 4 5"}
mkdir -p "$build"

# The kit ships Verilog only for the RVT clock gate, so the LVT one that the packer uses gets a model of its
# Liberty function here, outside the repository.
cat > "$build/ICGx1_ASAP7_75t_L.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

verilator --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique -O2 \
  --Mdir "$build/obj" --top-module tb_control -o control_harness \
  "$root/rtl/kl_pkg.sv" "$root/rtl/kl_sram_256x128.sv" "$root/rtl/kl_sram_256x64.sv" \
  "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeram_256x64.sv" \
  "$root/rtl/kl_miss_queue.sv" "$root/rtl/kl_tags.sv" "$root/rtl/kl_l1_port.sv" "$root/rtl/kl_staging.sv" \
  "$root/rtl/kl_cache_bank.sv" "$root/rtl/kl_cache.sv" "$root/rtl/kl_packer.sv" \
  "$root/rtl/kl_clock_gate.sv" "$build/ICGx1_ASAP7_75t_L.sv" \
  "$root/tests/units/tb_control.sv" "$root/tests/units/control_harness.cpp" > "$build/verilate.log"
status=0
for seed in $seeds; do
  "$build/obj/control_harness" +seed="$seed" +verilator+rand+reset+2 > "$build/control_$seed.log" || status=1
  echo "seed $seed: $(tail -n 1 "$build/control_$seed.log")"
done
exit $status
