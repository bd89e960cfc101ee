#!/usr/bin/env bash
# Usage: scan_sim.sh DATABASE CHAIN_LIST WORK_DIR
set -euo pipefail

database=$1
chains=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
source "$here/../gate_sim.sh"

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -f "$chains" ] || fail "no chain list $chains"
mkdir -p "$work"
start=$(date +%s)

# NETLIST
SCAN_SIM_DB=$database SCAN_SIM_NETLIST=$work/crowbar_rsq_scan.v \
  openroad -exit -no_splash -threads 1 -log "$work/netlist.log" "$here/write_netlist.tcl" >/dev/null \
  || fail "writing the netlist stopped, see $work/netlist.log"

# SIMULATION
compile_gate_sim "$work" "$work/scan_sim.vvp" scan_tb "$here/scan_tb.sv" "$work/crowbar_rsq_scan.v"
vvp -n "$work/scan_sim.vvp" +chains="$chains" > "$work/scan_sim.log" 2>&1 || true
grep -E '^(PASS|FAIL) ' "$work/scan_sim.log" || true

result=$(grep -cE '^PASS scan shift' "$work/scan_sim.log" || true)
[ "$result" -eq 1 ] && ! grep -qE '^FAIL ' "$work/scan_sim.log" \
  || fail "see $work/scan_sim.log"
echo "scan shift: done in $(( $(date +%s) - start )) s"
