#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of a routed level
# ============================================================================

set -euo pipefail

level=${1:?"usage: scripts/scan_shift.sh rdr_tile|tulle_rdr"}
build=${BUILD:-build}
odb=${SCAN_ODB:-$build/$level/6_final.odb}
report=${SCAN_REPORT:-$build/$level/reports/scan_chains.txt}
tiles=${SCAN_TILES:-netlist}
plusargs=${SCAN_PLUSARGS:-}
time_limit=${SCAN_TIME_LIMIT:-3600}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

case $tiles in
  netlist) out=${SCAN_OUT:-$build/checks/scan_$level} ;;
  model)   out=${SCAN_OUT:-$build/checks/scan_${level}_model} ;;
  *)       fail "SCAN_TILES is $tiles, not netlist or model" ;;
esac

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
tile_flops=0
case $level in
  rdr_tile) ;;
  tulle_rdr)
    tile_report=${SCAN_TILE_REPORT:-$build/rdr_tile/reports/scan_chains.txt}
    [ -s "$tile_report" ] || fail "missing $tile_report"
    tile_lengths=($(chain_lengths "$tile_report"))
    [ ${#tile_lengths[@]} -eq 7 ] || fail "$tile_report lists ${#tile_lengths[@]} chains, not 7"
    [[ " ${tile_lengths[*]} " != *" gap "* ]] || fail "$tile_report skips a chain"
    for length in "${tile_lengths[@]}"; do
      tile_flops=$((tile_flops + length))
    done
    for tile in $(seq 0 15); do
      lengths+=("${tile_lengths[@]}")
    done
    sources+=(macros/*.v)
    if [ "$tiles" = model ]; then
      sources+=(rtl/rdr_pkg.sv scripts/sim/rdr_tile_scan_model.sv)
    else
      tile_netlist=${SCAN_TILE_NETLIST:-$build/rdr_tile/final_views/rdr_tile.v}
      [ -s "$tile_netlist" ] || fail "missing $tile_netlist"
    fi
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
# Netlists
# ----------------------------------------------------------------------------

start=$SECONDS
openroad -no_init -no_splash -threads 1 -exit > "$out/netlist.log" 2>&1 <<EOF || fail "write_verilog failed, see $out/netlist.log"
read_db $odb
write_verilog $out/$level.v
EOF

# The kit models only the RVT flavour, whose cells are logically the same
# as the LVT and SLVT ones.
flavour='s/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g'
if [ "$tiles" = model ]; then
  sed -e "$flavour" -e 's/^ rdr_tile / rdr_tile_scan_model /' "$out/$level.v" > "$out/${level}_sim.v"
else
  sed -e "$flavour" "$out/$level.v" > "$out/${level}_sim.v"
fi
sources+=("$out/${level}_sim.v")

# Scan flops, stray flops and scan port width of one netlist against its
# chain report. Leaves the netlist's clock gate count in found_gates.
check_netlist() {
  local netlist=$1 chains=$2 flops=$3 found stray port msb
  found=$(grep -c '^ SDFH' "$netlist" || true)
  stray=$(grep -cE '^ (DFF|DHL|DLL|SDFL)' "$netlist" || true)
  [ "$found" -eq "$flops" ] || fail "$netlist holds $found scan flops, its chain report lists $flops"
  [ "$stray" -eq 0 ] || fail "$netlist holds $stray flops or latches without scan"
  for port in scan_in scan_out; do
    msb=$(sed -nE "s/^ *(input|output) *\[([0-9]+):0\] *$port;.*/\2/p" "$netlist")
    [ "${msb:--1}" -eq $((chains - 1)) ] || fail "$netlist: $port has $((${msb:--1} + 1)) bits for $chains chains"
  done
  found_gates=$(grep -c '^ ICG' "$netlist" || true)
}

check_netlist "$out/${level}_sim.v" ${#lengths[@]} $own_flops
gates=$found_gates
flops=$own_flops

if [ "$level" = tulle_rdr ]; then
  placed=$(grep -c '^ rdr_tile\(_scan_model\)\? ' "$out/${level}_sim.v" || true)
  [ "$placed" -eq 16 ] || fail "$odb places $placed tiles, not 16"
  if [ "$tiles" = netlist ]; then
    [ "$(grep -c '^module ' "$tile_netlist")" -eq 1 ] && grep -q '^module rdr_tile ' "$tile_netlist" \
      || fail "$tile_netlist does not hold the module rdr_tile alone"
    sed -e "$flavour" "$tile_netlist" > "$out/rdr_tile_sim.v"
    sources+=("$out/rdr_tile_sim.v")
    check_netlist "$out/rdr_tile_sim.v" ${#tile_lengths[@]} $tile_flops
    gates=$((gates + 16 * found_gates))
    flops=$((own_flops + 16 * tile_flops))
  fi
fi

total=0
for length in "${lengths[@]}"; do
  total=$((total + length))
done
case $level/$tiles in
  rdr_tile/*)
    held="$flops scan flops" ;;
  tulle_rdr/netlist)
    [ "$flops" -eq "$total" ] || fail "the netlists hold $flops scan flops, the chains $total"
    held="$flops scan flops ($own_flops in the top, 16 x $tile_flops in the tiles)" ;;
  tulle_rdr/model)
    held="$flops scan flops in the top, 16 tile stand-ins" ;;
esac
echo "netlist: $held, $gates clock gates, $((SECONDS - start)) s"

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

# The top with its 16 tiles takes about 20 minutes in Icarus. Verilator
# spent longer than that converting it, before compiling any C++.
start=$SECONDS
status=0
timeout "$time_limit" iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb "$out/defines.vh" \
  scripts/sim/scan_shift_tb.sv "${sources[@]}" "$cells"/asap7sc7p5t_*.v "$cells/empty.v" \
  > "$out/compile.log" 2>&1 || status=$?
echo "compile: $((SECONDS - start)) s"
[ $status -ne 124 ] || fail "compile passed the limit of $time_limit s"
[ $status -eq 0 ] || { grep -v sorry "$out/compile.log" | head -5; fail "compile failed"; }

start=$SECONDS
status=0
timeout "$time_limit" vvp -n "$out/sim.vvp" $plusargs > "$out/sim.log" 2>&1 || status=$?
echo "simulation: $((SECONDS - start)) s"
grep -E '^(chain|[0-9]+ |scan_en|PROTOCOL)' "$out/sim.log" || true
[ $status -ne 124 ] || fail "simulation passed the limit of $time_limit s"
[ $status -eq 0 ] || fail "simulator exited with $status, see $out/sim.log"
grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/sim.log" || fail "no verdict in $out/sim.log"
grep -q '^SCAN SHIFT PASS' "$out/sim.log"
