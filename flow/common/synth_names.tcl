# Yosys hook ahead of synthesis (SYNTH_CANONICALIZE_TCL): register arrays become flip-flops here,
# one RTL word to a register, so that each flip-flop keeps its RTL name and the rtl check of
# sign-off matches it by that name. Left to synthesis, memory_share and opt_mem_widen merged words
# pairwise before mapping: in the lane, the ten 2-bit words of u_regs.event_count_q became five
# 4-bit words, so that the netlist's event_count_q[0][2] held the RTL's event_count_q[1][0].
# The hook is sourced as Tcl, after the frontend has run Yosys's proc passes.
memory_collect
memory_map
opt_clean
