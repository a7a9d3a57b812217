#!/usr/bin/env bash
# ============================================================================
# stall_check.sh
# Stall run of the testbench with the tile gate check
# ============================================================================

set -euo pipefail

build=${BUILD:-build}
out=${STALL_OUT:-$build/checks/stall}
patch_file=${STALL_PATCH:-}
plusargs=${STALL_PLUSARGS:-}
threads=${STALL_THREADS:-2}
time_limit=${STALL_TIME_LIMIT:-300}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "STALL CHECK FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator python3 timeout patch; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
liberty=$(ls "$library"/asap7sc7p5t_SEQ_RVT_TT_*.lib* 2> /dev/null | head -1)
[ -n "$liberty" ] || fail "no SEQ RVT TT Liberty in $library"
for file in designs/tulle_rdr.json scripts/sim/stall_gate_check.sv scripts/clock_gating.py; do
  [ -s "$file" ] || fail "missing $file"
done

sources=($(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/tulle_rdr.json)) || fail "cannot read designs/tulle_rdr.json"
bench=($(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  designs/tulle_rdr.json)) || fail "cannot read designs/tulle_rdr.json"
[ ${#sources[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || fail "designs/tulle_rdr.json lists no files"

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
# Build
# ----------------------------------------------------------------------------

# The kit's clock gate model has a latch primitive that Verilator rejects,
# so the gate is written from its Liberty function.
python3 scripts/clock_gating.py models "$out/cells.sv" --netlist "$root/rtl/rdr_clock_gate.sv" \
  "$liberty" > "$out/models.log" 2>&1 || { cat "$out/models.log"; fail "no clock gate model"; }

# The run takes seconds, so the C++ is compiled without optimization, which
# takes about a third of the time.
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-MULTITOP --top-module tulle_rdr_tb -j "$threads" --Mdir "$out/obj" -o bench \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  "${sources[@]/#/$root/}" "${bench[@]}" macros/*.v "$out/cells.sv" scripts/sim/stall_gate_check.sv \
  > "$out/build.log" 2>&1 || { grep -m 5 '%Error' "$out/build.log"; fail "build failed, see $out/build.log"; }
echo "build: $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

start=$SECONDS
status=0
timeout "$time_limit" "$out/obj/bench" +test=stall $plusargs > "$out/sim.log" 2>&1 || status=$?
echo "simulation: $((SECONDS - start)) s"
grep -E '^(stall:|STALL GATES|BENCH (PASS|FAIL)|test=stall)' "$out/sim.log" || true
[ $status -ne 124 ] || fail "simulation passed the limit of $time_limit s"
[ $status -eq 0 ] || fail "simulator exited with $status, see $out/sim.log"

! grep -q '^BENCH FAIL' "$out/sim.log" || fail "bench failed"
[ "$(grep -E '^BENCH (PASS|FAIL)' "$out/sim.log" | tail -1)" = "BENCH PASS" ] || fail "no BENCH PASS"

# The gate check counts the window, so a window that never opened fails.
grep -qE '^STALL GATES [1-9][0-9]* gates in [0-9]+ tiles checked over [1-9][0-9]* window cycles$' \
  "$out/sim.log" || fail "the gate check saw no stalled window"
echo "STALL CHECK PASS"
