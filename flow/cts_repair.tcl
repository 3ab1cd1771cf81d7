# ==============================================================================
# cts_repair.tcl : macro clock pins, port budgets, then timing repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own, a copy of the leaf buffer that
# drives the nearest ungated register, fed from that leaf buffer's input.
# The SRAM is then clocked at the registers' insertion delay, and no leaf
# net has to stretch to a macro pin, whose wire would slow its edges.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[catch {$iterm getAvgXY} xy] || [lindex $xy 0] == 0} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $xy 1 2]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set core [$block getCoreArea]
set macro_buffers 0
foreach pin $::macro_clock_pins {
  lassign $pin name mterm
  set iterm [[$block findInst $name] findITerm $mterm]
  lassign [pin_centre $iterm] x y

  set best_net  NULL
  set best_dist -1
  foreach sink $::ungated_sinks {
    lassign $sink sink_name sink_mterm
    set sink_inst [$block findInst $sink_name]
    if {$sink_inst eq "NULL"} {
      continue
    }
    lassign [$sink_inst getLocation] sx sy
    set dist [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_dist < 0 || $dist < $best_dist} {
      set best_dist $dist
      set best_net  [[$sink_inst findITerm $sink_mterm] getNet]
    }
  }

  set leaf   [[net_driver $best_net] getInst]
  set master [$leaf getMaster]
  set input  NULL
  set output NULL
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isInputSignal]} {
      set input [$leaf_iterm getMTerm]
    } elseif {[$leaf_iterm isOutputSignal]} {
      set output [$leaf_iterm getMTerm]
    }
  }
  set trunk [[$leaf findITerm [$input getName]] getNet]

  set buffer [odb::dbInst_create $block $master clkbuf_macro_$macro_buffers]
  set net    [odb::dbNet_create $block clknet_macro_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm [$input getName]]  connect $trunk
  [$buffer findITerm [$output getName]] connect $net
  $iterm connect $net

  # Beside the pin, inside the core; the detailed placer makes it legal.
  set bx [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set by [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  utl::info FLW 861 "$name/$mterm on [$buffer getName] ([$master getName]) from [$trunk getName], beside leaf [$leaf getName]"
}
global_connect

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The SDC is read again now that the tree exists, so at_mean_arrival gives
# each port delay its reference pin at the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair"
