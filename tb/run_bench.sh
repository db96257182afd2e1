#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs all its runs, or those whose name contains the argument.
# Usage: tb/run_bench.sh [run-name]     e.g. tb/run_bench.sh stalls, tb/run_bench.sh test=stalls,seed=2
# Environment: BENCH_RANDOM_START=0 starts every register at zero instead of at random values, BENCH_BUILD
# sets the build folder (default build/bench) and BENCH_RTL a folder with a copy of the RTL (default rtl).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_BUILD:-build/bench}
mkdir -p "$out"

runs=(
    "+test=workload"
    "+test=stalls +seed=1"
    "+test=stalls +seed=2"
    "+test=stalls +seed=3"
    "+test=resets"
    "+test=regs"
    "+test=freeze"
    "+test=passthrough"
    "+test=edges"
    "+test=depths"
    "+test=directed"
    "+test=protocol"
)
period_ns=0.709

# The kit ships Verilog only for the RVT clock gate, so the LVT one that the RTL uses gets a model of its
# Liberty function (latch_posedge_precontrol) here, outside the repository.
cat > "$out/ICGx1_ASAP7_75t_L.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

rtl=${BENCH_RTL:-rtl}
files=()
for file in tb/models/*.sv "$rtl/kl_pkg.sv" "$rtl"/*.sv tb/kalimba_lod_tb.sv; do
    case " ${files[*]-} " in *" $file "*) continue ;; esac
    files+=("$file")
done
if ! grep -qs "^ *module ICGx1_ASAP7_75t_L" "${files[@]}"; then
    files+=("$out/ICGx1_ASAP7_75t_L.sv")
fi

echo "building in $out"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --x-assign unique --x-initial unique -O3 --threads 1 -j 4 \
        --top-module kalimba_lod_tb --Mdir "$out/obj" -o kalimba_lod_tb "${files[@]}" > "$out/build.log" 2>&1; then
    tail -40 "$out/build.log"
    echo "BUILD FAIL"
    exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

random_start=${BENCH_RANDOM_START:-1}
failed=0
total_ms=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    if [ $# -ge 1 ] && [[ "$name" != *"$1"* ]]; then
        continue
    fi
    extra=()
    if [ "$random_start" = 1 ]; then
        extra=(+verilator+rand+reset+2 +verilator+seed+7)
    fi
    log="$out/${name//[=,]/_}.log"
    begin=$(date +%s%N)
    # shellcheck disable=SC2086
    "$out/obj/kalimba_lod_tb" "${extra[@]}" $plusargs +period_ns=$period_ns > "$log" 2>&1
    status=$?
    ms=$(( ($(date +%s%N) - begin) / 1000000 ))
    total_ms=$(( total_ms + ms ))
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$(( failed + 1 ))
    fi
    printf '%-24s %s %6.2f s\n' "$name" "$verdict" "$(awk "BEGIN {print $ms / 1000}")"
    grep '^FIGURE' "$log" | sed 's/^/    /'
    if [ "$verdict" = FAIL ]; then
        grep -m 8 -E '^ERROR|^  (expected|seen|displacement)|%Error' "$log" | sed 's/^/    /'
    fi
done
printf 'total %.2f s of runs\n' "$(awk "BEGIN {print $total_ms / 1000}")"
[ $failed -eq 0 ]
