cells=$PDK_ROOT/ihp-sg13g2/libs.ref

# CELL MODELS
# With zero-delay models, a flop whose clock comes through more cells than its neighbour's (clock
# muxes, clock gates) can take the neighbour's new value in the same time step. A run-time copy of
# the kit's models gives every flop output 0.1 ns, so that each clock edge has reached every flop
# before any output moves.
delay_flop_outputs() {
  local work=$1
  local delayed
  awk '/^module /{ flop = ($2 ~ /^sg13g2_s?df/) }
    flop && /^[ \t]*buf \((Q|Q_N), / { sub(/buf \(/, "buf #(0.1) (") }
    { print }' "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed_q.v"
  delayed=$(grep -c 'buf #(0.1) (Q' "$work/sg13g2_stdcell_delayed_q.v" || true)
  [ "$delayed" -gt 0 ] || fail "no flop output found in the kit's cell models"
}

# COMPILATION
# compile_gate_sim WORK_DIR OUTPUT TOP SOURCE...
compile_gate_sim() {
  local work=$1
  local output=$2
  local top=$3
  shift 3
  delay_flop_outputs "$work"
  iverilog -g2012 -o "$output" -s "$top" "$@" \
    "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/sg13g2_stdcell_delayed_q.v" \
    "$cells/sg13g2_io/verilog/sg13g2_io.v" \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" \
    > "$work/compile.log" 2>&1 || fail "compilation stopped, see $work/compile.log"
}
