#!/usr/bin/env bash
# ============================================================================
# check_model.sh  Build and run one Murphi protocol model
# ============================================================================

set -euo pipefail

model=$1
build=$2
switch=${3:-}
expect=${4:-}

limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
name=$(basename "$model" .m)

fail() {
  echo "FAIL $name: $*"
  exit 1
}

for tool in rumur cc timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$model" ] || fail "$model not found"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Variant
# ----------------------------------------------------------------------------

if [ -n "$switch" ]; then
  [ -n "$expect" ] || fail "no expected message for $switch"
  matches=$(grep -c "^  $switch *: true;" "$model" || true)
  [ "$matches" = 1 ] || fail "switch $switch found $matches times"
  name=${name}_no_$(echo "$switch" | tr 'A-Z' 'a-z')
  sed "s/^\(  $switch *: \)true;/\1false;/" "$model" > "$build/$name.m"

  # one thread gives the shortest counterexample, the same on every run
  threads=1
else
  cp "$model" "$build/$name.m"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rumur --threads "$threads" --deadlock-detection stuck --colour off \
      --output "$build/$name.c" "$build/$name.m" \
  || fail "rumur could not translate the model"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread -latomic \
  || fail "the verifier did not compile"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

[ "$status" != 124 ] || fail "ran past $limit s"
summary=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 || true)
[ -n "$summary" ] || fail "no state count in $build/$name.log"

# rule sequence of the trace, for directed tests
grep -E '^(Startstate|Rule) .* fired\.$|^	(Assertion failed|Invariant|deadlock|liveness)' \
  "$build/$name.log" > "$build/$name.trace" || true

if [ -z "$switch" ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: $summary, $seconds s"
    exit 0
  fi
  sed -n '/error trace for the error/,/^$/p;/not hit/p;/violated/p' "$build/$name.log"
  fail "property failed ($build/$name.log)"
fi

if [ "$status" = 0 ] || ! grep -q "error(s) found" "$build/$name.log"; then
  fail "no counterexample with $switch off"
fi
grep -qF -- "$expect" "$build/$name.trace" \
  || fail "counterexample is not '$expect' ($build/$name.trace)"
cat "$build/$name.trace"
echo "PASS $name: counterexample '$expect' after $summary, $seconds s"
