# ==============================================================================
# port_buffers.tcl : a buffer between every signal port and its logic
# ==============================================================================

# buffer_ports leaves out ports under case analysis in the flow SDC, such as
# test_mbist and the memory-test outputs that it gates, so those get their
# buffer here. Clock ports and ports that reach nothing are left alone.
set block        [ord::get_db_block]
set port_buffer  [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set core         [$block getCoreArea]
set added        0

proc buffer_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set in [$mterm getName]
    } else {
      set out [$mterm getName]
    }
  }
  return [list $in $out]
}
lassign [buffer_pins $port_buffer] buffer_in buffer_out

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $name in {core_clk fabric_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }

  set direction [$bterm getIoType]
  set buffered 0
  if {[llength $iterms] == 1} {
    set only [lindex $iterms 0]
    if {[string match BUF* [[[$only getInst] getMaster] getName]] &&
        (($direction eq "INPUT" && [$only isInputSignal]) || ($direction eq "OUTPUT" && [$only isOutputSignal]))} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }

  # The logic moves to a new net and the buffer joins it to the port.
  set inner [odb::dbNet_create $block port_${added}_[string map {[ _ ] _} $name]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$added]
  if {$direction eq "INPUT"} {
    [$buffer findITerm $buffer_in]  connect $net
    [$buffer findITerm $buffer_out] connect $inner
  } else {
    [$buffer findITerm $buffer_in]  connect $inner
    [$buffer findITerm $buffer_out] connect $net
  }

  # At the pin, pulled inside the core, for the detailed placer to legalize
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
utl::info FLW 862 "$added port buffers added where buffer_ports left none"
