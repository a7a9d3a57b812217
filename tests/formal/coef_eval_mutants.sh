#!/usr/bin/env bash
# ============================================================================
# coef_eval_mutants.sh
# Induction proofs of the coefficient evaluator's surviving mutants
# ============================================================================

set -euo pipefail

build=${BUILD:-build}
out=${MUTANT_OUT:-$build/checks/coef_eval_mutants}
time_limit=${MUTANT_TIME_LIMIT:-900}

fail() {
  echo "MUTANT PROOF FAIL: $*"
  exit 1
}

# Each case is a patch of rtl/rdr_coef_eval.sv and the miter that holds it
# against the unmutated module.
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(tests/cases/coef_eval_issue_run_reset.patch:issue_run_miter
         tests/cases/coef_eval_select_left_top_reset.patch:select_left_top_miter)
fi

for tool in yosys python3 patch timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in rtl/rdr_pkg.sv rtl/rdr_coef_eval.sv tests/formal/clock_enables.py; do
  [ -s "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Clock gates as enables
# ----------------------------------------------------------------------------

# yosys sat clocks every flop in every step, so the clock gates become
# enables.
enables() {
  python3 tests/formal/clock_enables.py "$1" "$2" "$3"
}

enables rtl/rdr_coef_eval.sv "$out/original.sv" rdr_coef_eval \
  || fail "cannot convert rtl/rdr_coef_eval.sv"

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
  enables "$work/rtl/rdr_coef_eval.sv" "$work/mutant.sv" rdr_coef_eval_mutant \
    || fail "cannot convert the mutant of $patch_file"

  # Induction from the all-zero state. Every reset leads to a state that
  # meets the invariant, so the result holds after any reset too.
  cat > "$work/proof.ys" << YOSYS
read_slang rtl/rdr_pkg.sv $out/original.sv $work/mutant.sv tests/formal/$miter.sv --top $miter
hierarchy -top $miter
proc
flatten
chformal -lower
opt -fast
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 2 -timeout $time_limit $miter
YOSYS

  start=$SECONDS
  timeout $((time_limit + 60)) yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1 || true
  seconds=$((SECONDS - start))
  if grep -q '^Induction step proven: SUCCESS!' "$work/proof.log"; then
    echo "$label: proven by induction ($seconds s)"
  elif grep -q 'model found for base case: FAIL' "$work/proof.log"; then
    echo "$label: FAIL, counterexample from the zero state ($seconds s), see $work/proof.log"
    status=1
  else
    echo "$label: FAIL, no proof ($seconds s), see $work/proof.log"
    status=1
  fi
done

[ $status -eq 0 ] || fail "a mutant is not proven equivalent"
echo "MUTANT PROOF PASS"
