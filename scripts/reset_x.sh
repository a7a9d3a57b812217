#!/usr/bin/env bash
# ============================================================================
# reset_x.sh
# Four-state reset simulation of the top RTL
# ============================================================================

set -euo pipefail

build=${BUILD:-build}
out=${RESET_OUT:-$build/checks/reset_x}
patch_file=${RESET_PATCH:-}
time_limit=${RESET_TIME_LIMIT:-600}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "RESET X FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout patch; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in designs/tulle_rdr.json "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -s "$file" ] || fail "missing $file"
done

sources=($(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/tulle_rdr.json)) || fail "cannot read designs/tulle_rdr.json"
[ ${#sources[@]} -gt 0 ] || fail "designs/tulle_rdr.json lists no files"

# A bad case is a patch on a copy of the RTL, never on the checkout.
rm -rf "$out"
mkdir -p "$out"
root=.
if [ -n "$patch_file" ]; then
  [ -s "$patch_file" ] || fail "missing $patch_file"
  root=$out/patched
  mkdir -p "$root"
  cp -r rtl "$root/"
  patch -s -p1 -d "$root" < "$patch_file" || fail "$patch_file does not apply"
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# The kit's clock gate model, with its latch primitive, runs as it is in
# Icarus. Verilator rejects the primitive.
start=$SECONDS
iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb "${sources[@]/#/$root/}" macros/*.v \
  scripts/sim/reset_x_tb.sv "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/compile.log" 2>&1 \
  || { grep -v sorry "$out/compile.log" | head -5; fail "compile failed"; }
echo "compile: $((SECONDS - start)) s"

start=$SECONDS
status=0
timeout "$time_limit" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
echo "simulation: $((SECONDS - start)) s"
grep -E '^(output|[a-z_]+ +(X|known) |reset:|ERROR cycle)' "$out/sim.log" || true
[ $status -ne 124 ] || fail "simulation passed the limit of $time_limit s"
[ $status -eq 0 ] || fail "simulator exited with $status, see $out/sim.log"

# An assertion of the RTL that fires while idle counts as a failure too.
assertions=$(grep -c '^ERROR: ' "$out/sim.log" || true)
if [ "$assertions" -gt 0 ]; then
  grep -m 1 '^ERROR: ' "$out/sim.log"
  echo "RTL assertions: $assertions, see $out/sim.log"
fi
grep -E '^RESET X (PASS|FAIL)' "$out/sim.log" || fail "no verdict in $out/sim.log"
grep -q '^RESET X PASS' "$out/sim.log" && [ "$assertions" -eq 0 ]
