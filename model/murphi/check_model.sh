#!/usr/bin/env bash
# Murphi model check
#
# check_model.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or a message that the error trace must contain.
set -u

model=$1
name=$2
expect=$3
shift 3

output=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}
mkdir -p "$output"
source_file=$output/$name.m
log=$output/$name.log

# Set the constants of this run
cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : .*;" "$source_file"; then
    echo "$name: FAIL, no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source_file"
done

# Generate and compile the verifier
echo "$name: generating with $threads threads"
if ! rumur --threads "$threads" --pack-state off --output "$output/$name.c" "$source_file" > "$log" 2>&1; then
  echo "$name: FAIL, rumur could not generate the verifier"
  tail -5 "$log"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$output/$name" "$output/$name.c" -lpthread >> "$log" 2>&1; then
  echo "$name: FAIL, the verifier did not compile"
  tail -5 "$log"
  exit 1
fi

# Run it within the time limit
echo "$name: checking, limit $limit s"
start=$(date +%s)
timeout "$limit" "$output/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^\s+[0-9]+ states,' "$log" | awk '{print $1}')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, not finished in $limit s"
  exit 1
fi

# A failed liveness property still exits 0, so the summary decides
if [ "$expect" = pass ]; then
  if grep -q 'No error found' "$log"; then
    echo "$name: pass, $states states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $states states in $seconds s"
  grep -m1 -A2 -E 'error trace for the error|violated' "$log"
  exit 1
fi
if grep -q 'error(s) found' "$log" && grep -qF "$expect" "$log"; then
  echo "$name: fails as expected ($expect), $states states in $seconds s"
  exit 0
fi
echo "$name: FAIL, expected an error containing \"$expect\""
grep -m1 -A2 -E 'error trace for the error|violated|No error found' "$log"
exit 1
