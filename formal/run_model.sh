#!/bin/sh
# run_model.sh MODEL FAULT BUILD_DIR
# Fault 0 passes when the verifier finds no error within the time limit.
# Any other fault passes only when the verifier reports an error.

set -u

model=$1
fault=$2
build=$3
limit=${MODEL_SECONDS:-300}
threads=${MODEL_THREADS:-4}
name=${model}_fault${fault}

if ! command -v rumur > /dev/null; then
  echo "FAIL $model fault $fault: rumur not found (Debian package rumur)"
  exit 1
fi

mkdir -p "$build"

# variant source
sed "s/^  fault: 0;/  fault: ${fault};/" "$model.m" > "$build/$name.m"
if ! grep -q "^  fault: ${fault};" "$build/$name.m"; then
  echo "FAIL $model fault $fault: no fault constant in $model.m"
  exit 1
fi

# verifier
if ! rumur --deadlock-detection off --pack-state off --threads "$threads" \
    --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1; then
  echo "FAIL $model fault $fault: rumur could not translate the model"
  cat "$build/$name.rumur.log"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
  echo "FAIL $model fault $fault: the verifier did not compile"
  cat "$build/$name.cc.log"
  exit 1
fi

# run under the time limit
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1 | sed -E 's/^[[:space:]]*([0-9]+ states, [0-9]+ rules fired).*/\1/')
failure=$(grep -m 1 -E '(Assertion|Invariant|Error).*' "$build/$name.log" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "FAIL $model fault $fault: no result within $limit s"
  exit 1
fi

if [ "$fault" -eq 0 ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS $model: $explored, $seconds s"
    exit 0
  fi
  echo "FAIL $model: ${failure:-verifier exit $status} (trace in $build/$name.log)"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$build/$name.log"; then
  echo "PASS $model fault $fault is caught: $failure ($explored, $seconds s)"
  exit 0
fi
echo "FAIL $model fault $fault: not caught ($explored, $seconds s)"
exit 1
