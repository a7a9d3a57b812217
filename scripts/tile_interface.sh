#!/usr/bin/env bash
# ============================================================================
# tile_interface.sh
# Tile Liberty views against flat timing at the pins
# ============================================================================

set -uo pipefail

build=${BUILD:-build}
out=${TILE_INTERFACE_OUT:-$build/tile_interface}
top_dir=${TILE_INTERFACE_TOP:-$build/tulle_rdr}
tile_dir=${TILE_INTERFACE_TILE:-$build/rdr_tile}
views=${TILE_INTERFACE_VIEWS:-$tile_dir/final_views}
corners=${TILE_INTERFACE_CORNERS:-"SS FF"}
threads=${TILE_INTERFACE_THREADS:-2}
optimism=${TILE_INTERFACE_OPTIMISM_PS:-5}
pessimism=${TILE_INTERFACE_PESSIMISM_PS:-50}
# The outputs' check for which a corner's clock to output arcs are not
# written (flow/rdr_tile/views.tcl) reads them off by the spread between
# the tile's late arrival, with the clock at its slew limit, and its
# early one: 35 ps at SS (hold) and 18 ps at FF (setup) on run R14.
other_optimism=${TILE_INTERFACE_OTHER_OPTIMISM_PS:-40}
time_limit=${TILE_INTERFACE_TIME_LIMIT:-1800}
flat_from=${TILE_INTERFACE_FLAT_FROM:-}

# Each group is read flat in one session. A group holds whole leaves of the
# top's clock tree (four tiles each), because a tile's clock pin loads the
# leaf that its neighbours share.
groups=${TILE_INTERFACE_GROUPS:-"0,1,2,3,8,9,10,11 4,5,6,7,12,13,14,15"}

fail() {
  echo "TILE INTERFACE FAIL: $*"
  exit 1
}

for tool in sta tclsh timeout /usr/bin/time; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in "$top_dir/6_final.v" "$top_dir/6_final.spef" "$top_dir/6_final.def" \
  "$tile_dir/6_final.v" "$tile_dir/6_final.spef"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out/work"

instance() {
  printf '{gen_tile[%s].u_tile}' "$1"
}

all_tiles=""
for group in $groups; do
  for index in ${group//,/ }; do
    all_tiles+="$(instance "$index") "
  done
done

# Bottom row tiles are placed mirrored about x (FS).
orient=$(grep -oE '^ *- gen_tile\\\[[0-9]+\\\]\.u_tile rdr_tile \+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+' \
  "$top_dir/6_final.def" | sed -E 's/^ *- gen_tile\\\[([0-9]+)\\\]\.u_tile .* ([A-Z]+)$/{gen_tile[\1].u_tile} \2/' | tr '\n' ' ')
[ -n "$orient" ] || fail "no tile placements in $top_dir/6_final.def"

# ----------------------------------------------------------------------------
# Expected log lines
# ----------------------------------------------------------------------------

own_lines='^(interface: |FAIL   |TILE INTERFACE SESSION (DONE|FAIL)$)'
known_lines=(
  # The kit's SIMPLE libraries put timing groups on a few output pins, and
  # the reader skips them, as in every stage of the flow.
  '^Warning 1212: [^ ]*/asap7sc7p5t_SIMPLE_S?[LR]VT_(SS|TT|FF)_nldm_211120\.lib\.gz line [0-9]+, timing group from output port\.$'
  # Fill, decap and tap cells have no Liberty view and no signal pin.
  '^Warning 198: [^ ]+ line [0-9]+, module (FILLER|FILLERxp5|DECAPx(1|2|4|6|10)|TAPCELL)_ASAP7_75t_(L|R|SL) not found\. Creating black box for [^ ]+\.$'
)

unexpected_lines() {
  local log=$1 line pattern known
  while IFS= read -r line; do
    [[ $line =~ $own_lines ]] && continue
    known=0
    for pattern in "${known_lines[@]}"; do
      if [[ $line =~ $pattern ]]; then
        known=1
        break
      fi
    done
    [ $known -eq 1 ] || echo "$line"
  done < "$log"
}

# session NAME ARGS: one sta run, judged on its status, verdict line and log
session() {
  local name=$1 args=$2 log=$out/$1.log status=0 unexpected
  TILE_INTERFACE_ARGS="$args" /usr/bin/time -f "%e s, %M kB" -o "$out/$name.usage" \
    timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit scripts/tile_interface.tcl \
    > "$log" 2>&1 || status=$?
  grep -E '^(FAIL|interface: .*written)' "$log"
  echo "$name: $(tail -1 "$out/$name.usage" 2>/dev/null)"
  if [ $status -eq 124 ]; then
    echo "FAIL   $name passed the time limit of $time_limit s"
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q '^TILE INTERFACE SESSION DONE$' "$log"; then
    echo "FAIL   $name ended with status $status and no result, see $log"
    return 1
  fi
  unexpected=$(unexpected_lines "$log")
  if [ -n "$unexpected" ]; then
    echo "FAIL   $name log has $(echo "$unexpected" | wc -l) unexpected lines, first: $(echo "$unexpected" | head -1)"
    return 1
  fi
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

common="-top_netlist {$top_dir/6_final.v} -top_spef {$top_dir/6_final.spef}
  -tile_netlist {$tile_dir/6_final.v} -tile_spef {$tile_dir/6_final.spef} -work {$out/work}"

failed=0
for corner in $corners; do
  echo "== $corner"
  lib=$views/rdr_tile_$corner.lib
  [ -s "$lib" ] || fail "missing $lib"
  limit=$(awk '/pin\("/ { clock = ($0 ~ /pin\("clk"\)/) } /max_transition :/ && !clock { sub(";", "", $3); print $3; exit }' "$lib")
  clock_limit=$(awk '/pin\("/ { clock = ($0 ~ /pin\("clk"\)/) } /max_transition :/ && clock { sub(";", "", $3); print $3; exit }' "$lib")
  args="$common -role view -corner $corner -tile_lib {$lib} -tiles {$all_tiles} -out {$out/view_$corner.tsv}"
  if ! session "view_$corner" "$args"; then
    failed=1
    continue
  fi
  reference=$(sed -n 's/^interface: port reference //p' "$out/view_$corner.log")
  if [ -z "$reference" ]; then
    echo "FAIL   view_$corner names no port reference"
    failed=1
    continue
  fi

  tables=""
  for group in $groups; do
    tiles=""
    for index in ${group//,/ }; do
      tiles+="$(instance "$index") "
    done
    name=flat_${corner}_${group//,/_}
    tables+="$out/$name.tsv "

    # A flat table does not depend on the view under test, so one from an
    # earlier run is taken while the netlists, parasitics, this script and
    # the port reference are unchanged. The other tiles' pins load shared
    # nets by the view's pin capacitance, which the view's input slew does
    # not change.
    stamp="$(stat -L -c '%n %s %Y' "$top_dir/6_final.v" "$top_dir/6_final.spef" "$tile_dir/6_final.v" \
      "$tile_dir/6_final.spef" scripts/tile_interface.tcl) $reference"
    if [ -n "$flat_from" ] && [ -s "$flat_from/$name.tsv" ] && [ -s "$flat_from/$name.stamp" ] \
      && [ "$(cat "$flat_from/$name.stamp")" = "$stamp" ]; then
      [ "$flat_from/$name.tsv" -ef "$out/$name.tsv" ] || cp "$flat_from/$name.tsv" "$out/$name.tsv"
      echo "$name: taken from $flat_from"
      continue
    fi
    rm -f "$out/$name.stamp"
    args="$common -role flat -corner $corner -tile_lib {$lib} -tiles {$tiles} -out {$out/$name.tsv}
      -reference {$reference}"
    if session "$name" "$args"; then
      echo "$stamp" > "$out/$name.stamp"
    else
      failed=1
    fi
  done

  arcs=$(printf 'set corner %s\nsource flow/rdr_tile/views.tcl\nputs $view_output_arcs\n' "$corner" | tclsh 2>&1)
  case $arcs in
    setup) other_check="output hold" ;;
    hold)  other_check="output setup" ;;
    *)     echo "FAIL   flow/rdr_tile/views.tcl names no output arcs for $corner: $arcs"; failed=1; continue ;;
  esac
  tclsh scripts/tile_interface_compare.tcl -corner "$corner" -view "$out/view_$corner.tsv" \
    -flat "$tables" -optimism "$optimism" -pessimism "$pessimism" -slew_limit "$limit" -clock_limit "$clock_limit" -orient "$orient" \
    -other_check "$other_check" -other_optimism "$other_optimism" \
    -out "$out/summary_$corner.txt" -deltas "$out/deltas_$corner.tsv" || failed=1
done

if [ $failed -eq 0 ]; then
  echo "TILE INTERFACE PASS"
else
  echo "TILE INTERFACE FAIL"
  exit 1
fi
