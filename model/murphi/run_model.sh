#!/bin/sh
# Build and run one Murphi model: run_model.sh MODEL OUTDIR NAME EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or the error message that a planted fault must produce.
set -u

model=$1
outdir=$2
name=$3
expect=$4
shift 4

threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
cc=${MODEL_CC:-gcc}

mkdir -p "$outdir"
source="$outdir/$name.m"
cp "$model" "$source"

# Constant overrides
for setting in "$@"; do
  const=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $const : [0-9]*;" "$source"; then
    echo "FAIL $name: no constant $const in $model"
    exit 1
  fi
  sed -i "s/^  $const : [0-9]*;/  $const : $value;/" "$source"
done

if ! rumur --quiet --threads "$threads" --deadlock-detection stuck "$source" --output "$outdir/$name.c"; then
  echo "FAIL $name: rumur could not translate the model"
  exit 1
fi

# -mcx16 is needed for the verifier's 128-bit compare-and-swap on x86-64
if ! $cc -std=c11 -O2 -mcx16 "$outdir/$name.c" -o "$outdir/$name" -lpthread; then
  echo "FAIL $name: the verifier did not compile"
  exit 1
fi

start=$(date +%s)
timeout "$limit" "$outdir/$name" > "$outdir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$outdir/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: still running after $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$outdir/$name.log"; then
    echo "PASS $name: no error, $explored, $seconds s"
    exit 0
  fi
  echo "FAIL $name: see $outdir/$name.log"
  grep -A 2 'error trace for the error' "$outdir/$name.log" | tail -n 1
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q "error(s) found" "$outdir/$name.log" \
    && grep -qF "$expect" "$outdir/$name.log"; then
  steps=$(grep -c '^Rule ' "$outdir/$name.log")
  echo "PASS $name: planted fault found ($expect), trace of $steps steps, $seconds s"
  exit 0
fi
echo "FAIL $name: planted fault not found as \"$expect\", see $outdir/$name.log"
exit 1
