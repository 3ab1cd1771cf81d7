# ==============================================================================
# cts.tcl : clock wire estimate and macro clock pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, nearly three times the M5
# that carries the trunks, which oversizes the tree.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro branch of their own and clocks
# them far ahead of the flip-flops. Their clock pins leave the net here and
# join the register tree's nearest ungated leaf after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set ::ungated_sinks    {}

set core_clock [[$block findBTerm core_clk] getNet]
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  } elseif {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
    lappend ::ungated_sinks [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}

foreach pin $::macro_clock_pins {
  lassign $pin name mterm
  [[$block findInst $name] findITerm $mterm] disconnect
}
utl::info FLW 860 "[llength $::macro_clock_pins] macro clock pins held out of the tree, [llength $::ungated_sinks] ungated registers on core_clk"
