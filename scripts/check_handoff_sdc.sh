#!/usr/bin/env bash
# ============================================================================
# check_handoff_sdc.sh
# Hand-off SDC of one level against the committed SDC
# ============================================================================

set -uo pipefail

build=${BUILD:-build}
level=${SDC_LEVEL:-rdr_tile}
views=${SDC_VIEWS:-$build/rdr_tile/final_views}
out=${SDC_CHECK_OUT:-$build/checks/handoff/sdc/$level}
modes=${SDC_MODES:-"func shift"}
corners=${SDC_CORNERS:-"SS FF"}
threads=${SDC_THREADS:-1}
margin=${SDC_MARGIN_PS:-1.0}
time_limit=${SDC_TIME_LIMIT:-1800}
reuse_committed=${SDC_REUSE_COMMITTED:-0}
tile_models=${SDC_TILE_MODELS:-$build/rdr_tile/final_views}

fail() {
  echo "FAIL   $*"
  echo "HANDOFF SDC CHECK FAIL"
  exit 1
}

for tool in openroad sta timeout /usr/bin/time; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out"

# The handoff side runs with an empty home and a bare environment, so that
# no start-up file of the user's can load sign-off's SDC helpers.
bare_home=$out/home
rm -rf "$bare_home"
mkdir -p "$bare_home"

# One session a side, mode and corner. A session passes only with its own
# last line, so a crash or a time-out fails.
run_side() {
  local side=$1 mode=$2 corner=$3 status=0
  local log=$out/${side}_${mode}_$corner.log
  local args="-side $side -level $level -mode $mode -corner $corner
    -odb $build/$level/6_final.odb -netlist $build/$level/6_final.v
    -spef $build/$level/6_final.spef -sdc $views/$level.$mode.sdc
    -tile_models $tile_models -figures $out/committed_${mode}_$corner.txt -out $out -margin_ps $margin"
  if [ "$side" = committed ]; then
    CHECK_ARGS="$args" /usr/bin/time -f "%e s, %M kB" -o "$out/${side}_${mode}_$corner.usage" \
      timeout "$time_limit" openroad -no_init -no_splash -threads "$threads" -exit scripts/check_handoff_sdc.tcl \
      > "$log" 2>&1 || status=$?
  else
    env -i HOME="$bare_home" PATH=/usr/local/bin:/usr/bin:/bin TMPDIR=/tmp FLOW_HOME="$FLOW_HOME" \
      CHECK_ARGS="$args" /usr/bin/time -f "%e s, %M kB" -o "$out/${side}_${mode}_$corner.usage" \
      timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit scripts/check_handoff_sdc.tcl \
      > "$log" 2>&1 || status=$?
  fi
  grep -E "^(FAIL|pass|handoff sdc:)" "$log"
  [ $status -eq 124 ] && echo "FAIL   $side side of $mode at $corner passed $time_limit s"
  if [ "$side" = committed ]; then
    [ $status -eq 0 ] && [ "$(tail -1 "$log")" = "HANDOFF SDC CHECK COMMITTED DONE" ]
  else
    [ $status -eq 0 ] && [ "$(tail -1 "$log")" = "HANDOFF SDC CHECK PASS" ]
  fi
}

# Both sides of one corner, the committed side first, since the handoff
# side compares with its figures
run_corner() {
  local mode=$1 corner=$2 figures=$out/committed_${1}_$2.txt
  echo "== $level $mode $corner"
  if [ "$reuse_committed" = 1 ] && [ -s "$figures" ]; then
    echo "handoff sdc: committed figures reused from $figures"
  else
    rm -f "$figures"
    run_side committed "$mode" "$corner" \
      || { echo "FAIL   committed side of $mode at $corner, see $out/committed_${mode}_$corner.log"; return 1; }
  fi
  run_side handoff "$mode" "$corner"
}

# The corners of a mode run side by side, one thread each by default.
failed=0
for mode in $modes; do
  sdc=$views/$level.$mode.sdc
  [ -s "$sdc" ] || fail "missing $sdc"
  if grep -n "/opt" "$sdc"; then
    echo "FAIL   $sdc names a path under /opt"
    failed=1
    continue
  fi
  pids=()
  for corner in $corners; do
    run_corner "$mode" "$corner" > "$out/result_${mode}_$corner.txt" 2>&1 &
    pids+=($!)
  done
  index=0
  for corner in $corners; do
    wait "${pids[$index]}" || failed=1
    cat "$out/result_${mode}_$corner.txt"
    index=$((index + 1))
  done
done

if [ $failed -eq 0 ]; then
  echo "HANDOFF SDC CHECK PASS"
else
  echo "HANDOFF SDC CHECK FAIL"
  exit 1
fi
