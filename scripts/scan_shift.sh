#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of a placed level
# ============================================================================

set -euo pipefail

level=${1:?"usage: scripts/scan_shift.sh rdr_tile|tulle_rdr"}
build=${BUILD:-build}
odb=${SCAN_ODB:-$build/$level/4_place.odb}
report=${SCAN_REPORT:-$build/$level/reports/scan_chains.txt}
out=${SCAN_OUT:-$build/checks/scan_$level}
plusargs=${SCAN_PLUSARGS:-}
time_limit=${SCAN_TIME_LIMIT:-1800}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in "$odb" "$report" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# Chain lengths in chain order, from a chain report of the flow
chain_lengths() {
  awk 'NR > 1 && $1 ~ /^[0-9]+$/ { print $1, $2 }' "$1" | sort -n \
    | awk '$1 != NR - 1 { print "gap"; exit } { print $2 }'
}

lengths=($(chain_lengths "$report"))
[ ${#lengths[@]} -gt 0 ] || fail "$report lists no chains"
[[ " ${lengths[*]} " != *" gap "* ]] || fail "$report skips a chain"
own_flops=0
for length in "${lengths[@]}"; do
  own_flops=$((own_flops + length))
done

# The top's tile chains follow its own, seven a tile in tile order.
sources=()
case $level in
  rdr_tile) ;;
  tulle_rdr)
    tile_report=${SCAN_TILE_REPORT:-$build/rdr_tile/reports/scan_chains.txt}
    [ -s "$tile_report" ] || fail "missing $tile_report"
    tile_lengths=($(chain_lengths "$tile_report"))
    [ ${#tile_lengths[@]} -eq 7 ] || fail "$tile_report lists ${#tile_lengths[@]} chains, not 7"
    [[ " ${tile_lengths[*]} " != *" gap "* ]] || fail "$tile_report skips a chain"
    for tile in $(seq 0 15); do
      lengths+=("${tile_lengths[@]}")
    done
    sources+=(rtl/rdr_pkg.sv scripts/sim/rdr_tile_scan_model.sv macros/*.v)
    ;;
  *) fail "unknown level $level" ;;
esac

pack() {
  local packed="" item
  for item in "$@"; do
    packed="16'd$item${packed:+,}$packed"
  done
  echo "{$packed}"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

start=$SECONDS
openroad -no_init -no_splash -threads 1 -exit > "$out/netlist.log" 2>&1 <<EOF || fail "write_verilog failed, see $out/netlist.log"
read_db $odb
write_verilog $out/$level.v
EOF

# The kit models only the RVT flavour, whose cells are logically the same
# as the LVT and SLVT ones. The tile macro becomes its scan stand-in.
sed -e 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' -e 's/^ rdr_tile / rdr_tile_scan_model /' \
  "$out/$level.v" > "$out/${level}_sim.v"

flops=$(grep -c '^ SDFH' "$out/${level}_sim.v" || true)
gates=$(grep -c '^ ICG' "$out/${level}_sim.v" || true)
stray=$(grep -cE '^ (DFF|DHL|DLL|SDFL)' "$out/${level}_sim.v" || true)
[ "$flops" -eq "$own_flops" ] || fail "netlist holds $flops scan flops, $report lists $own_flops"
[ "$stray" -eq 0 ] || fail "netlist holds $stray flops or latches without scan"
for port in scan_in scan_out; do
  msb=$(sed -nE "s/^ *(input|output) *\[([0-9]+):0\] *$port;.*/\2/p" "$out/${level}_sim.v")
  [ "${msb:--1}" -eq $((${#lengths[@]} - 1)) ] || fail "$port has $((${msb:--1} + 1)) bits for ${#lengths[@]} chains"
done
echo "netlist: $flops scan flops, $gates clock gates, $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

cat > "$out/defines.vh" <<EOF
\`timescale 1ns/10ps
\`define SCAN_TOP     $level
\`define SCAN_CHAINS  ${#lengths[@]}
\`define SCAN_LENGTHS $(pack "${lengths[@]}")
EOF
if [ "$level" = tulle_rdr ]; then
  echo "\`define TILE_SCAN_LENGTHS $(pack "${tile_lengths[@]}")" >> "$out/defines.vh"
fi

start=$SECONDS
iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb "$out/defines.vh" scripts/sim/scan_shift_tb.sv \
  "${sources[@]}" "$out/${level}_sim.v" "$cells"/asap7sc7p5t_*.v "$cells/empty.v" \
  > "$out/compile.log" 2>&1 || { grep -v sorry "$out/compile.log" | head -5; fail "compile failed"; }
echo "compile: $((SECONDS - start)) s"

start=$SECONDS
status=0
timeout "$time_limit" vvp -n "$out/sim.vvp" $plusargs > "$out/sim.log" 2>&1 || status=$?
echo "simulation: $((SECONDS - start)) s"
grep -E '^(chain|[0-9]+ |scan_en|PROTOCOL)' "$out/sim.log" || true
[ $status -ne 124 ] || fail "simulation passed the limit of $time_limit s"
[ $status -eq 0 ] || fail "simulator exited with $status, see $out/sim.log"
grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/sim.log" || fail "no verdict in $out/sim.log"
grep -q '^SCAN SHIFT PASS' "$out/sim.log"
