#!/bin/sh
# ============================================================================
# run.sh  Equivalence of one level's netlist against its RTL
# ============================================================================

set -eu

level=$1
build=$2

# Where the reference holds an x (a read past the end of an array, say),
# the netlist may take any value there, which only dont_care accepts.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$build/$level/ref.findings"; then
  golden_x=dont_care
fi

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with each level's files one folder below.
work=$(realpath "$build")
sed -e "s/LEVEL/$level/g" -e "s/^golden_x: .*/golden_x: $golden_x/" \
  tools/eqcheck/job.yaml > "$work/$level/eqcheck.yaml"

cd "$work"
eqcheck --config "$level/eqcheck.yaml"
