#!/usr/bin/env bash
# Usage: reset_sim.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "FAIL reset: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work"

# CELL MODELS
# The clock muxes and clock gates in the netlist stand between clk and some flops but not
# others, so with zero-delay models a flop can take its neighbour's new value on the same edge.
# A run-time copy of the kit's models gives every flop output 0.1 ns.
awk '/^module /{ flop = ($2 ~ /^sg13g2_s?df/) }
  flop && /^[ \t]*buf \((Q|Q_N), / { sub(/buf \(/, "buf #(0.1) (") }
  { print }' "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed_q.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$work/sg13g2_stdcell_delayed_q.v" || true)
[ "$delayed" -gt 0 ] || fail "no flop output found in the kit's cell models"

# SIMULATION
iverilog -g2012 -o "$work/reset_sim.vvp" -s reset_tb \
  "$here/reset_tb.sv" "$netlist" \
  "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/sg13g2_stdcell_delayed_q.v" \
  "$cells/sg13g2_io/verilog/sg13g2_io.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
  > "$work/compile.log" 2>&1 || fail "compilation stopped, see $work/compile.log"
vvp -n "$work/reset_sim.vvp" > "$work/reset_sim.log" 2>&1 || true
grep -E '^(PASS|FAIL) |^reset:' "$work/reset_sim.log" || true

passed=$(grep -cE '^PASS reset' "$work/reset_sim.log" || true)
[ "$passed" -eq 1 ] && ! grep -qE '^FAIL ' "$work/reset_sim.log" || fail "see $work/reset_sim.log"
