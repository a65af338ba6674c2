#!/bin/sh
# ============================================================================
# eqcheck_placed.sh  Equivalence of a placed netlist against its RTL
# ============================================================================

set -eu

level=$1
database=$2
build=$3
stages=$4

mkdir -p "$build/$level"
work=$(realpath "$build")
out=$work/$level
rm -rf "$out/placed.v" "$out/equiv.v" "$out/ref.v" "$out/ref.v.boxes" "$out/ref.findings" \
  "$out/stages" "$out/eqcheck.yaml" "$out/eqcheck.json" "$out/eqcheck.log"

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------

# The scan outputs carry the chains, which the RTL leaves tied off. They are
# compared by the scan shift simulation instead, so both sides lose them here.
scan_outputs=scan_out

PLACED_DB=$database PLACED_NETLIST=$out/placed.v EQUIV_NETLIST=$out/equiv.v EQUIV_REMOVE_PORTS=$scan_outputs \
  timeout 900 laypnr -threads 1 -exit tools/eqcheck_placed.tcl > "$out/netlist.log" 2>&1 \
  || { tail -5 "$out/netlist.log"; echo "equivalence: no netlist from $database"; exit 1; }
grep "^equivalence copy" "$out/netlist.log"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

libraries=$(sed -n "s/^  - '\(.*\.lib\(\.gz\)\{0,1\}\)'$/--lib \1/p" tools/eqcheck/placed.yaml)
sources="rtl/tdu_pkg.sv $(LC_ALL=C ls rtl/*.sv | grep -v '^rtl/tdu_pkg\.sv$')"

gatesyn ref --top "$level" $libraries --remove-port $scan_outputs \
  --findings "$out/ref.findings" -o "$out/ref.v" $sources > "$out/ref.log" 2>&1 \
  || { tail -5 "$out/ref.log"; echo "equivalence: no reference for $level"; exit 1; }

# Where the reference holds an x (a read past the end of an array, say),
# the netlist may take any value there, which only dont_care accepts.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$out/ref.findings"; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# The synthesis stages only steer the search, so the job runs without them
# where synthesis kept none.
if [ -d "$stages" ]; then
  cp -r "$stages" "$out/stages"
  hints_filter=cat
else
  echo "equivalence: no synthesis stages in $stages, running without hints"
  hints_filter="grep -v ^hints:"
fi

sed -e "s/LEVEL/$level/g" -e "s/^golden_x: .*/golden_x: $golden_x/" tools/eqcheck/placed.yaml \
  | $hints_filter > "$out/eqcheck.yaml"

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with the level's files one folder below.
cd "$work"
status=0
timeout 1500 eqcheck --config "$level/eqcheck.yaml" > "$level/eqcheck.out" 2>&1 || status=$?
grep -E "Verdict|REJECTED|NOT VERIFIED|undecided|budget" "$level/eqcheck.out" || tail -5 "$level/eqcheck.out"

if [ "$status" -ne 0 ]; then
  echo "equivalence: $level placed netlist not proved (exit $status), log $work/$level/eqcheck.out"
  exit 1
fi
echo "equivalence: $level placed netlist proved equal to the RTL"
