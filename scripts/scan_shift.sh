#!/bin/bash
# Scan shift simulation

set -euo pipefail

netlist=$1
chain_report=$2
work=$3
start=$(date +%s)

fail() {
  echo "scan_shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Check the inputs
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$chain_report" ] || fail "chain report $chain_report not found"
[ -f "$cells/sg13g2_stdcell.v" ] || fail "cell models not found in $cells"
echo "scan_shift: netlist $netlist"
echo "scan_shift: chain report $chain_report"

# Every flop must sit on a chain
flops=$(grep -cE '^ *sg13g2_s?dfr' "$netlist" || true)
chained=$(awk '$1 == "chain" {sum += $4} END {print sum + 0}' "$chain_report")
echo "scan_shift: $flops flops in the netlist, $chained in the chain report"
[ "$flops" -eq "$chained" ] || fail "$(( flops - chained )) flops are on no chain"

# Give every flop and latch output 100 ps
# With zero-delay models, a flop whose clock comes through more buffers
# samples its neighbour after the neighbour has switched, and bits are lost.
# The kit's models are copied into the work folder with a delay on Q.
mkdir -p "$work"
sed 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #(0.1) (\2, /' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_qdelay.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$work/sg13g2_stdcell_qdelay.v" || true)
[ "$delayed" -gt 0 ] || fail "no flop output found in the kit's cell models"
echo "scan_shift: $delayed flop and latch outputs delayed by 100 ps"

# Collect the SRAM models
macro_models=()
for macro in $(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
  [ -f "$srams/$macro.v" ] || fail "no model for $macro in $srams"
  macro_models+=("$srams/$macro.v")
done
echo "scan_shift: ${#macro_models[@]} SRAM macro types"

# Compile
# Icarus skips the kit's ifnone edge paths with a "sorry" line, which does
# not touch the function. Any other message fails the check.
echo "scan_shift: compiling with Icarus"
status=0
timeout 900 iverilog -g2012 -DFUNCTIONAL -o "$work/scan_shift.vvp" \
  tests/gate/scan_shift_tb.sv "$netlist" \
  "$work/sg13g2_stdcell_qdelay.v" "$cells/sg13g2_udp.v" \
  "${macro_models[@]}" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/compile.log" 2>&1 || status=$?
messages=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/compile.log" || true)
if [ $status -ne 0 ] || [ -n "$messages" ]; then
  echo "$messages" | tail -n 20
  fail "compilation failed or gave messages, see $work/compile.log"
fi
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# Simulate
status=0
timeout 3600 vvp -n "$work/scan_shift.vvp" +chains="$chain_report" | tee "$work/sim.log" || status=$?
[ $status -eq 0 ] || fail "simulation exited with status $status"
if grep -q 'SCAN SHIFT FAIL' "$work/sim.log" || ! grep -qx 'SCAN SHIFT PASS: 8 chains' "$work/sim.log"; then
  fail "simulation gave no pass line"
fi
echo "scan_shift: done in $(( $(date +%s) - start )) s"
