# ==============================================================================
# synth_keep.tcl : keep the RTL's flip-flops through synthesis
# ==============================================================================

# Kept flip-flops are never folded by opt_merge, so registers of equal next
# state (dec_flush and halt_q, the MBIST test_active bits) stay apart as in
# the RTL.
setattr -set keep 1 {t:$*dff*} {t:$ff} {t:$_*DFF*}

# Memories to logic
# Left as memories, memory_dff merges a register into a read port: the one
# that holds a ROM's address moves to its data side, and a copy of a register
# that addresses a register array (current_group of the prefix decoder's
# descriptors) becomes the port's address register, which memory_map then
# rebuilds as flip-flops with generated names. Such registers have no
# counterpart in the RTL (run P11's release reading: three unnamed
# flip-flops, each a copy of a current_group bit, and 78 registers behind
# them unmatched). Mapped here, before synth, every memory becomes
# flip-flops and read multiplexers named after the RTL's array.
memory_collect
memory_map

# Registers that load a constant
# probe_last[6:0] always loads 7'h7F, and after_multiply bits 3 and 1 are set
# in both states it loads, so opt_dff would replace them with ties. Their
# flip-flops become library cells here, which no later pass folds, named
# after the register as the flow's own renaming names the others. The cell
# is the one dfflibmap chooses for every other register, and as there its D
# is the register's next state and an inverter on QN drives the register's
# net: the cell then holds the register's value, not its inverse. (With D
# inverted and QN on the net, as in run P9, the sign-off's rtl check paired
# each cell with the RTL register and found all 267 registers downstream
# differing.)
set constant_map [file join $::env(OBJECTS_DIR) synth_keep_map.v]
set stream [open $constant_map w]
puts $stream {module \$_DFF_P_ (input D, input C, output Q);
  wire state_n;
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(state_n));
  assign Q = ~state_n;
endmodule}
close $stream

select -set constant w:probe_last w:after_multiply %u %ci1 {t:$dff} %i
simplemap @constant
yosys rename -wire w:probe_last w:after_multiply %u %ci1 {t:$_DFF_P_} %i
techmap -map $constant_map w:probe_last w:after_multiply %u %ci1 {t:$_DFF_P_} %i
