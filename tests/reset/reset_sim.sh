#!/usr/bin/env bash
# Usage: reset_sim.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
source "$here/../gate_sim.sh"

fail() {
  echo "FAIL reset: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work"

# SIMULATION
compile_gate_sim "$work" "$work/reset_sim.vvp" reset_tb "$here/reset_tb.sv" "$netlist"
vvp -n "$work/reset_sim.vvp" > "$work/reset_sim.log" 2>&1 || true
grep -E '^(PASS|FAIL) |^reset:' "$work/reset_sim.log" || true

passed=$(grep -cE '^PASS reset' "$work/reset_sim.log" || true)
[ "$passed" -eq 1 ] && ! grep -qE '^FAIL ' "$work/reset_sim.log" || fail "see $work/reset_sim.log"
