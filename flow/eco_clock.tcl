# ==============================================================================
# eco_clock.tcl : port registers' clock branches split after global routing
# ==============================================================================

# The tree builder balances the registers as a whole, and nothing in it keeps
# the registers on port paths near their clock's mean arrival, which the port
# budgets count from. In run P19 a level-6 buffer of core_clk drove 20 leaf
# buffers spread over 40 um, 100 um from itself, and the far leaves' edges
# took 225 ps at the slow corner; 122 s_axis registers under them sat 84 ps
# after the mean, against a limit of 5% of the period (62.5 ps).
#
# Here, at the slow corner in the main mode, every core_clk register on a
# port path more than ECO_PORT_AIM after the mean marks its leaf buffer. The
# marked leaves of each branch move to a copy of the branch buffer at their
# centre, fed by a relay that stands beside the buffer one level up and
# takes that buffer's input. The path keeps the tree's count of buffers, the
# long wire to the leaves has one load instead of ten or twenty, and the
# leaves get sharp edges. In trials on P19's global route the worst port
# register went from +97.2 ps to +55.5 ps this way; a copy beside the branch
# buffer left it at +103.7 ps (the wire, not the load count, is slow), a
# copy at the leaves' centre on the branch's own net at +70.0 ps but 20 ps
# later at two SRAM relays on that net, and a relay on the branch's own net
# at +78.9 ps.
#
# The stage works on the globally routed database. On the routed one the
# detailed router laid new wires over the old ones wherever it ran (1.2
# million violations a third of the way through its first iteration, in two
# trials on P19, with and without the old guides kept), so the layout is
# routed again from the guides, as in the main flow. Two sessions, as
# ECO_STEP selects: split (the edit on global-route parasitics, then an
# incremental global route of the touched nets) and check (after the
# detailed route, on extracted parasitics; it fails when a port register
# lies more than ECO_PORT_LIMIT from the mean).
set aim   [expr {double($::env(ECO_PORT_AIM))}]
set limit [expr {double($::env(ECO_PORT_LIMIT))}]
set step  $::env(ECO_STEP)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Global-route parasitics before the detailed route, extracted ones after it
# (the kit has one extraction model, which serves both corners).
proc parasitics {} {
  if {$::step eq "split"} {
    estimate_parasitics -global_routing
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
  }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    return ""
  }
  return $time
}

proc on_core_clk {pin} {
  set clocks [get_property $pin clocks]
  return [expr {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "core_clk"}]
}

# Mean over every core_clk register clock pin, macros aside
proc mean_arrival {} {
  set sum   0.0
  set count 0
  foreach pin [get_pins -hierarchical * -filter "is_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]] || ![on_core_clk $pin]} {
      continue
    }
    set time [arrival $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Clock pins of the core_clk registers that a port's path starts or ends at
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk fabric_clk}} {
      lappend inputs $port
    }
  }
  set cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set cells [get_full_name $cell] $cell
    }
  }
  set pins {}
  foreach cell [dict values $cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      if {[on_core_clk $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The worst offset from the mean, and how many registers lie beyond the aim
proc port_offsets {pins label} {
  set mean  [mean_arrival]
  set worst 0.0
  set name  ""
  set over  0
  foreach pin $pins {
    set offset [expr {[arrival $pin] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set name  [get_full_name $pin]
    }
    if {abs($offset) > $::aim} {
      incr over
    }
  }
  utl::info FLW 870 [format "%s: mean %.1f ps, worst port register %+.1f ps (%s), %d of %d beyond %.0f ps" \
    $label $mean $worst $name $over [llength $pins] $::aim]
  return [list $mean $worst $over]
}

proc report_slack {label} {
  utl::info FLW 871 [format "%s: worst setup %.1f ps, worst hold %.1f ps at the slow corner" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

if {$step eq "split" && ![grt::have_routes]} {
  utl::error FLW 879 "the database holds no global route"
}
parasitics
set pins [port_registers]

if {$step eq "check"} {
  lassign [port_offsets $pins "detailed route"] mean worst over
  report_slack "detailed route"
  if {abs($worst) > $limit} {
    utl::error FLW 875 [format "a port register lies %+.1f ps from the mean, over %.1f ps" $worst $limit]
  }
  exit
}

lassign [port_offsets $pins "global route"] mean worst over
report_slack "global route"

# ------------------------------------------------------------------------------
# Marked leaves and their branches
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

set branches [dict create]
foreach pin $pins {
  if {[arrival $pin] - $mean <= $aim} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set leaf  [[driver_of [$iterm getNet]] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    utl::error FLW 876 "[get_full_name $pin] is driven by [$leaf getName], not a leaf buffer"
  }
  set trunk [[input_of $leaf] getNet]
  dict set branches [$trunk getName] [$leaf getName] 1
}

if {[dict size $branches] == 0} {
  utl::info FLW 872 "no port register beyond the aim; nothing to change"
  exit
}

# ------------------------------------------------------------------------------
# Copies of the branch buffers
# ------------------------------------------------------------------------------

global_route -start_incremental

set copies  {}
set index   0
foreach trunk_name [dict keys $branches] {
  set trunk  [$block findNet $trunk_name]
  set output [driver_of $trunk]
  set branch [$output getInst]
  set input  [input_of $branch]
  set feed   [$input getNet]
  set loads  [expr {[llength [$trunk getITerms]] - 1}]

  set leaves [dict keys [dict get $branches $trunk_name]]
  set sx 0
  set sy 0
  foreach leaf_name $leaves {
    lassign [[$block findInst $leaf_name] getLocation] lx ly
    incr sx $lx
    incr sy $ly
  }
  set cx [expr {$sx / [llength $leaves]}]
  set cy [expr {$sy / [llength $leaves]}]

  # The copy stands at the centre of its leaves. A relay, fed from the input
  # of the buffer one level up and placed beside it, drives the long wire to
  # the copy, so that the path keeps the tree's count of buffers and the
  # long wire has one load.
  set source [[driver_of $feed] getInst]
  set feed   [[input_of $source] getNet]
  set relay     [odb::dbInst_create $block [$branch getMaster] clkbuf_port_relay_$index]
  set relay_net [odb::dbNet_create $block clknet_port_relay_$index]
  $relay_net setSigType CLOCK
  [$relay findITerm [[$input getMTerm] getName]]  connect $feed
  [$relay findITerm [[$output getMTerm] getName]] connect $relay_net
  lassign [$source getLocation] x y
  $relay setLocation $x $y
  $relay setPlacementStatus PLACED
  lappend copies $relay

  set copy [odb::dbInst_create $block [$branch getMaster] clkbuf_port_$index]
  set net  [odb::dbNet_create $block clknet_port_$index]
  $net setSigType CLOCK
  [$copy findITerm [[$input getMTerm] getName]]  connect $relay_net
  [$copy findITerm [[$output getMTerm] getName]] connect $net
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  lappend copies $copy

  foreach leaf_name $leaves {
    set leaf_input [input_of [$block findInst $leaf_name]]
    $leaf_input disconnect
    $leaf_input connect $net
  }
  utl::info FLW 873 [format "%s: %d of its %d loads move to %s (%s)" [$branch getName] [llength $leaves] \
    $loads [$copy getName] [join [lsort $leaves] " "]]
  incr index
}
global_connect

# Only the copies move: every other cell is locked for the placer.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $copies $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach copy $copies {
  lassign [$copy getLocation] x y
  utl::info FLW 874 [format "%s at (%.2f, %.2f) um" [$copy getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_clock_congestion.rpt

parasitics
port_offsets [port_registers] "global route, split"
report_slack "global route, split"
write_db $::env(ECO_ODB)
