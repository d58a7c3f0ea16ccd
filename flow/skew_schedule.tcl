# Each offset names its level, the registers that it moves, its size in ps, its direction and the paths that it
# serves. Early offsets hang the registers on a net higher up the tree, late ones put a delay into their own branch.
# Routed arrivals must lie within this many ps of the plan.
set offset_tolerance 15

set skew_schedule {
  {
    level jrx_lane
    name symbol_buffer_gates
    clock core_clk
    registers {u_rs_decoder.u_symbol_buffer.g_bank*.u_*_gate.u_cell}
    amount 60
    direction early
    paths {SRAM read to the first register, and hold at the SRAM inputs, which a gate after a balanced clock pin
      would clock later than the registers that feed them}
  }
  {
    level gazelle_jrx
    name deskew_gates
    clock core_clk
    registers {u_deskew*.u_*_gate.u_cell}
    amount 110
    direction early
    paths {deskew SRAM read to the first register, and hold at the SRAM inputs, which a gate after a balanced clock
      pin would clock later than the registers that feed them}
  }
}
