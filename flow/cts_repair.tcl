# ==============================================================================
# cts_repair.tcl : macro clock pins, port budgets, then timing repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Each SRAM takes the leaf net of the nearest ungated register, so it is
# clocked at the registers' insertion delay.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[catch {$iterm getAvgXY} xy] || [lindex $xy 0] == 0} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $xy 1 2]
}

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
  $iterm connect $best_net
  utl::info FLW 861 "$name/$mterm on [$best_net getName], nearest register [expr {$best_dist / 1000.0}] um away"
}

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
