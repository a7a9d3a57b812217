#!/usr/bin/env bash
# ============================================================================
# pix_taken_mutant.sh
# Induction proof of the spine's pix_taken mutant
# ============================================================================

set -euo pipefail

build=${BUILD:-build}
out=${MUTANT_OUT:-$build/checks/pix_taken_mutant}
time_limit=${MUTANT_TIME_LIMIT:-900}
patch_file=${1:-tests/cases/spine_pix_taken_stuck.patch}

fail() {
  echo "MUTANT PROOF FAIL: $*"
  exit 1
}

for tool in yosys python3 patch timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in "$patch_file" tests/formal/clock_enables.py tests/formal/pix_taken_path.sv \
            tests/formal/pix_taken_miter.sv; do
  [ -s "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Clock gates as enables, as for the evaluator's proofs
for unit in rdr_mac_array rdr_coef_eval; do
  python3 tests/formal/clock_enables.py "rtl/$unit.sv" "$out/$unit.sv" \
    || fail "cannot convert rtl/$unit.sv"
done

# The patch may change the spine and the gather only. Both are renamed in
# the mutant copy, and the tiles are shared.
label=$(basename "$patch_file" .patch)
work=$out/$label
mkdir -p "$work"
cp -r rtl "$work/"
patch -s -p1 -d "$work" < "$patch_file" || fail "$patch_file does not apply"
for file in rtl/*.sv; do
  case $file in
    rtl/rdr_spine.sv | rtl/rdr_gather.sv) ;;
    *) cmp -s "$file" "$work/$file" || fail "$patch_file changes $file" ;;
  esac
done
sed 's/^module rdr_spine\b/module rdr_spine_mutant/' "$work/rtl/rdr_spine.sv" > "$work/rdr_spine_mutant.sv"
sed 's/^module rdr_gather\b/module rdr_gather_mutant/' "$work/rtl/rdr_gather.sv" > "$work/rdr_gather_mutant.sv"
sed -e 's/^module pix_taken_path\b/module pix_taken_path_mutant/' \
    -e 's/^  rdr_spine u_spine/  rdr_spine_mutant u_spine/' \
    -e 's/^  rdr_gather u_gather/  rdr_gather_mutant u_gather/' \
    tests/formal/pix_taken_path.sv > "$work/pix_taken_path_mutant.sv"
[ "$(grep -c '_mutant' "$work/pix_taken_path_mutant.sv")" -eq 3 ] \
  || fail "cannot rename the units of the mutant copy"

tile_sources="rtl/rdr_pkg.sv $out/rdr_mac_array.sv $out/rdr_coef_eval.sv rtl/rdr_weight.sv rtl/rdr_tile.sv"

# ----------------------------------------------------------------------------
# Cut at pix_data
# ----------------------------------------------------------------------------

# The miter feeds the spine free result data, which holds only while no
# register behind a tile's pix_taken pin reaches its pix_data.
cat > "$out/cut.ys" << YOSYS
read_slang $tile_sources --top rdr_tile
hierarchy -top rdr_tile
proc
flatten
opt_clean
select -assert-any w:pix_taken %co* w:pix_valid %i
select -assert-none w:pix_taken %co* w:pix_data %i
YOSYS
yosys -q -l "$out/cut.log" "$out/cut.ys" > /dev/null 2>&1 \
  || fail "pix_taken reaches pix_data in rdr_tile, see $out/cut.log"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The gather's own simulation checks are removed, because the mutant's
# tiles drop their results before pix_taken by design. The mutant's data
# registers are then moved onto the miter's mutant_* wires and its readers
# are given the original's registers, which the miter holds equal.
merge=""
for register in u_gather.crc:mutant_crc u_gather.write_entry:mutant_write_entry \
                u_spine.gather_pix_data:mutant_pix_data; do
  name=mutant.${register%%:*}
  merge+="rename -wire -suffix _register w:$name %ci1 t:\$dff %i
select -assert-count 1 c:${name}_register
connect -unset ${register##*:}
connect -port ${name}_register Q ${register##*:}
connect -set $name original.${register%%:*}
"
done

# Induction runs from the all-zero state with rst_n free in every cycle.
# The invariant is inductive in one step.
cat > "$work/miter.ys" << YOSYS
read_slang $tile_sources rtl/rdr_reset.sv rtl/rdr_crc32.sv rtl/rdr_spine.sv rtl/rdr_gather.sv \
  $work/rdr_spine_mutant.sv $work/rdr_gather_mutant.sv tests/formal/pix_taken_path.sv \
  $work/pix_taken_path_mutant.sv tests/formal/pix_taken_miter.sv --top pix_taken_miter
hierarchy -top pix_taken_miter
proc
chformal -remove a:src=*rdr_gather*
flatten
$merge
chformal -lower
opt -fast
wreduce
peepopt
opt_clean
write_rtlil $work/miter.il
YOSYS

cat > "$work/proof.ys" << YOSYS
read_rtlil $work/miter.il
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 1 -timeout $time_limit pix_taken_miter
YOSYS

# A failed induction is followed by a search for a counterexample from the
# zero state, deep enough for the first results after a reset.
search_steps=40
cat > "$work/search.ys" << YOSYS
read_rtlil $work/miter.il
sat -tempinduct -tempinduct-baseonly -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps $search_steps -timeout $time_limit pix_taken_miter
YOSYS

label="$label against pix_taken_miter"
start=$SECONDS
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 \
  || fail "cannot build the miter, see $work/miter.log"
timeout $((time_limit + 60)) yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1 || true
seconds=$((SECONDS - start))
if grep -q '^Induction step proven: SUCCESS!' "$work/proof.log"; then
  echo "$label: proven by induction ($seconds s)"
  echo "MUTANT PROOF PASS"
  exit 0
fi

timeout $((time_limit + 600)) yosys -q -l "$work/search.log" "$work/search.ys" > /dev/null 2>&1 || true
seconds=$((SECONDS - start))
step=$(sed -n 's/^\[base case \([0-9]*\)\].*/\1/p' "$work/search.log" | tail -1)
if grep -q 'model found for base case: FAIL' "$work/search.log"; then
  echo "$label: FAIL, counterexample from the zero state in step $step ($seconds s), see $work/search.log"
else
  echo "$label: FAIL, no proof and no counterexample in $search_steps steps ($seconds s), see $work/proof.log"
fi
fail "the mutant is not proven equivalent"
