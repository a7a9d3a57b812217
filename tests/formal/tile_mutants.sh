#!/usr/bin/env bash
# ============================================================================
# tile_mutants.sh
# Induction proofs of the tile's surviving evaluator mutants
# ============================================================================

set -euo pipefail

build=${BUILD:-build}
out=${MUTANT_OUT:-$build/checks/tile_mutants}
time_limit=${MUTANT_TIME_LIMIT:-900}

fail() {
  echo "MUTANT PROOF FAIL: $*"
  exit 1
}

# Each case is a patch of rtl/rdr_coef_eval.sv and the miter that holds it
# against the unmutated module.
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(tests/cases/coef_eval_slot3_test_enable.patch:slot_gate_miter
         tests/cases/coef_eval_issue_column_q1.patch:issue_column_miter
         tests/cases/coef_eval_column_step_bit1.patch:issue_column_miter
         tests/cases/coef_eval_slot1_node_bit88.patch:issue_column_miter)
fi

for tool in yosys python3 patch timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in rtl/rdr_pkg.sv rtl/rdr_coef_eval.sv tests/formal/clock_enables.py \
            tests/formal/grid_macro_model.sv tests/formal/node_hold_check.sv; do
  [ -s "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

python3 tests/formal/clock_enables.py rtl/rdr_coef_eval.sv "$out/original.sv" rdr_coef_eval \
  || fail "cannot convert rtl/rdr_coef_eval.sv"

# ----------------------------------------------------------------------------
# Shared datapath
# ----------------------------------------------------------------------------

# Registers of the mutant that each miter moves onto its mutant_* wires.
# Their readers in the mutant are given the original's registers, which
# the miter holds equal.
merged_issue_column_miter="fraction_y select_valid select_fx select_left_top select_left_bottom
  select_diff_top select_diff_bottom line_valid line_top line_bottom span_valid span_top
  span_diff area_valid area_sum fill_bank coefs"
merged_slot_gate_miter="select_valid select_fx select_left_top select_diff_top line_valid
  line_top span_valid span_top area_valid fill_bank coefs"

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

status=0
for case in "${cases[@]}"; do
  patch_file=${case%%:*}
  miter=${case##*:}
  label="$(basename "$patch_file" .patch) against $miter"
  work=$out/$(basename "$patch_file" .patch)_$miter
  [ -s "$patch_file" ] || fail "missing $patch_file"
  [ -s "tests/formal/$miter.sv" ] || fail "missing tests/formal/$miter.sv"

  mkdir -p "$work"
  cp -r rtl "$work/"
  patch -s -p1 -d "$work" < "$patch_file" || fail "$patch_file does not apply"
  for file in rtl/*.sv; do
    [ "$file" = rtl/rdr_coef_eval.sv ] || cmp -s "$file" "$work/$file" \
      || fail "$patch_file changes $file"
  done
  python3 tests/formal/clock_enables.py "$work/rtl/rdr_coef_eval.sv" "$work/mutant.sv" \
    rdr_coef_eval_mutant || fail "cannot convert the mutant of $patch_file"

  merged=merged_$miter
  merge=""
  for register in ${!merged}; do
    merge+="rename -wire -suffix _register w:mutant.$register %ci1 t:\$dff %i
select -assert-count 1 c:mutant.${register}_register
connect -port mutant.${register}_register Q mutant_$register
connect -nounset -set mutant.$register original.$register
"
  done

  cat > "$work/miter.ys" << YOSYS
read_slang rtl/rdr_pkg.sv $out/original.sv $work/mutant.sv tests/formal/$miter.sv --top $miter
hierarchy -top $miter
proc
flatten
$merge
check -assert
chformal -lower
opt -fast
write_rtlil $work/miter.il
YOSYS

  # Induction from the all-zero state. Every reset leads to a state that
  # meets the invariant, so the result holds after any reset too.
  cat > "$work/proof.ys" << YOSYS
read_rtlil $work/miter.il
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 1 -timeout $time_limit $miter
YOSYS

  # Assumptions that exclude every evaluation would prove anything, so each
  # miter's reached output must be reachable.
  reach_steps=20
  cat > "$work/reach.ys" << YOSYS
read_rtlil $work/miter.il
sat -seq $reach_steps -set-assumes -set-init-zero -set-at $reach_steps reached 1 -show-inputs -timeout $time_limit $miter
YOSYS

  # A failed induction is followed by one search for a counterexample from
  # the zero state, deep enough for the first pixel of an evaluation.
  search_steps=8
  cat > "$work/search.ys" << YOSYS
read_rtlil $work/miter.il
sat -seq $search_steps -prove-asserts -set-assumes -set-init-zero -show-inputs -timeout $time_limit $miter
YOSYS

  start=$SECONDS
  yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 \
    || fail "cannot build $miter for $patch_file, see $work/miter.log"
  timeout $((time_limit + 60)) yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1 || true
  seconds=$((SECONDS - start))
  if grep -q '^Induction step proven: SUCCESS!' "$work/proof.log"; then
    timeout $((time_limit + 60)) yosys -q -l "$work/reach.log" "$work/reach.ys" > /dev/null 2>&1 || true
    seconds=$((SECONDS - start))
    if grep -q '^SAT solving finished - model found' "$work/reach.log"; then
      echo "$label: proven by induction, reached in $reach_steps steps ($seconds s)"
    else
      echo "$label: FAIL, the assumptions exclude the reached state ($seconds s), see $work/reach.log"
      status=1
    fi
    continue
  fi

  status=1
  timeout $((time_limit + 60)) yosys -q -l "$work/search.log" "$work/search.ys" > /dev/null 2>&1 || true
  seconds=$((SECONDS - start))
  if grep -q '^SAT proof finished - model found: FAIL' "$work/search.log"; then
    echo "$label: FAIL, counterexample from the zero state within $search_steps steps ($seconds s), see $work/search.log"
  else
    echo "$label: FAIL, no proof and no counterexample in $search_steps steps ($seconds s), see $work/proof.log"
  fi
done

# ----------------------------------------------------------------------------
# Node word hold at the grid store
# ----------------------------------------------------------------------------

# The slot 3 proof assumes that the node word stays put after the last
# beat. This proves it at the grid store's outputs, which reach the
# evaluator two register stages later. It runs when no case is given.
if [ $# -eq 0 ]; then
  work=$out/node_hold_check
  mkdir -p "$work"
  cat > "$work/check.ys" << YOSYS
read_slang rtl/rdr_pkg.sv tests/formal/grid_macro_model.sv rtl/rdr_sram_256x64.sv rtl/rdr_sequencer.sv \
  rtl/rdr_grid_store.sv tests/formal/node_hold_check.sv --top node_hold_check
hierarchy -top node_hold_check
proc
flatten
chformal -lower
opt -fast
write_rtlil $work/check.il
YOSYS

  cat > "$work/proof.ys" << YOSYS
read_rtlil $work/check.il
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 1 -timeout $time_limit node_hold_check
YOSYS

  # The first pass can start after a strip opens and nine rows arrive
  reach_steps=40
  cat > "$work/reach.ys" << YOSYS
read_rtlil $work/check.il
sat -seq $reach_steps -set-assumes -set-init-zero -set-at $reach_steps reached 1 -show-inputs -timeout $time_limit node_hold_check
YOSYS

  start=$SECONDS
  yosys -q -l "$work/check.log" "$work/check.ys" > /dev/null 2>&1 \
    || fail "cannot build node_hold_check, see $work/check.log"
  timeout $((time_limit + 60)) yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1 || true
  timeout $((time_limit + 60)) yosys -q -l "$work/reach.log" "$work/reach.ys" > /dev/null 2>&1 || true
  seconds=$((SECONDS - start))
  if ! grep -q '^Induction step proven: SUCCESS!' "$work/proof.log"; then
    echo "node_hold_check: FAIL, no proof ($seconds s), see $work/proof.log"
    status=1
  elif ! grep -q '^SAT solving finished - model found' "$work/reach.log"; then
    echo "node_hold_check: FAIL, the assumptions exclude the reached state ($seconds s), see $work/reach.log"
    status=1
  else
    echo "node_hold_check: proven by induction, reached in $reach_steps steps ($seconds s)"
  fi
fi

[ $status -eq 0 ] || fail "a mutant or the node word hold is not proven"
echo "MUTANT PROOF PASS"
