#!/bin/sh
set -eu

rtl=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

sources="$rtl/trb_pkg.sv $(ls "$rtl"/*.sv | grep -v '/trb_pkg\.sv$')"

# BUILD
# Icarus 13 has no concurrent assertions, so the RTL's assert property items
# are left out. It also prints a "sorry" line for every constant select in an
# always_comb block, which only widens that block's sensitivity.
if ! iverilog -g2012 -gsupported-assertions -Wall -Wno-timescale -s xcheck_tb -o "$out/xcheck.vvp" \
    $sources "$root/sim/fakeram_256x64.sv" \
    "$root/tb/cells_xcheck.sv" "$root/tb/xcheck_tb.sv" >"$out/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/build.log" | head -20
  echo "XCHECK FAIL: Icarus did not build the bench (log $out/build.log)"
  exit 1
fi

# RUN
vvp -n "$out/xcheck.vvp" >"$out/run.log" 2>&1 || true
grep "^xcheck:" "$out/run.log" || true
if tail -n 5 "$out/run.log" | grep -q "^XCHECK PASS$"; then
  echo "XCHECK PASS"
else
  echo "XCHECK FAIL (log $out/run.log)"
  exit 1
fi
