# ==============================================================================
# cts_repair.tcl : macro clock pins, port budgets, then timing repair
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own, a copy of the leaf buffer nearest
# to its pin, fed from that leaf's trunk net and placed beside the pin. The
# SRAM is then clocked at the registers' insertion delay, and no leaf net
# has to stretch to a macro pin, whose wire would slow its edges.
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

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A point inside a macro column or its halo moves sideways to the nearer
# channel, as the detailed placer would, so that the placement estimate sees
# the wire that the buffer will really drive.
proc clear_of_macros {x y width height step} {
  set block [ord::get_db_block]
  set halo  [expr {2 * [$block getDbUnitsPerMicron]}]
  set core  [$block getCoreArea]
  for {set moves 0} {$moves < 40} {incr moves} {
    set blocker NULL
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x < [$box xMax] + $halo && $x + $width > [$box xMin] - $halo &&
          $y < [$box yMax] + $halo && $y + $height > [$box yMin] - $halo} {
        set blocker $box
        break
      }
    }
    if {$blocker eq "NULL"} {
      return $x
    }
    if {$step < 0} {
      set x [expr {[$blocker xMin] - $halo - $width}]
    } else {
      set x [expr {[$blocker xMax] + $halo}]
    }
    if {$x < [$core xMin] || $x + $width > [$core xMax]} {
      return ""
    }
  }
  return ""
}

proc place_in_core {inst x y} {
  set core   [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y)))}]
  set west [clear_of_macros $x $y [$master getWidth] [$master getHeight] -1]
  set east [clear_of_macros $x $y [$master getWidth] [$master getHeight] 1]
  if {$west ne "" && ($east eq "" || $x - $west <= $east - $x)} {
    set x $west
  } elseif {$east ne ""} {
    set x $east
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Leaf buffers are the drivers of the ungated registers' clock nets.
set leaves [dict create]
foreach sink $::ungated_sinks {
  lassign $sink sink_name sink_mterm
  set sink_inst [$block findInst $sink_name]
  if {$sink_inst eq "NULL"} {
    continue
  }
  set driver [net_driver [[$sink_inst findITerm $sink_mterm] getNet]]
  if {$driver ne "NULL"} {
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
}

set macro_branches {}
foreach pin $::macro_clock_pins {
  lassign $pin name mterm
  set iterm [[$block findInst $name] findITerm $mterm]
  lassign [pin_centre $iterm] x y

  set leaf      NULL
  set best_dist -1
  foreach candidate [dict values $leaves] {
    lassign [$candidate getLocation] lx ly
    set dist [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best_dist < 0 || $dist < $best_dist} {
      set best_dist $dist
      set leaf $candidate
    }
  }

  set master [$leaf getMaster]
  set trunk  [[buffer_input $leaf] getNet]
  set index  [llength $macro_branches]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  set net    [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm [[[buffer_input $leaf] getMTerm] getName]] connect $trunk
  [$buffer findITerm [[[buffer_output $leaf] getMTerm] getName]] connect $net
  $iterm connect $net

  # Beside the pin, inside the core; the detailed placer makes it legal.
  place_in_core $buffer $x $y
  lappend macro_branches [list $name $mterm $buffer $leaf]
  utl::info FLW 861 [format "%s/%s on %s from %s, leaf %s %.1f um away" $name $mterm [$buffer getName] \
    [$trunk getName] [$leaf getName] [expr {$best_dist / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# ------------------------------------------------------------------------------
# Wide leaves
# ------------------------------------------------------------------------------

# The gated MBIST tree has few sinks, one or two by each collar, so its leaves
# span 100 um or more and their edges are slow at the far registers. A leaf
# whose net, buffer included, spans more than leaf_span is cut into groups of
# registers by bisection. The leaf buffer moves to the middle of the group
# nearest to it, and every other group gets a copy of the buffer, fed from its
# input. The level count stays the same, and the tree builder's dummy loads
# stay on the leaf.
set leaf_span  [expr {60 * [$block getDbUnitsPerMicron]}]
set group_span [expr {45 * [$block getDbUnitsPerMicron]}]

proc span_of {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc bisect {points limit} {
  if {[llength $points] < 2 || [span_of $points] <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [bisect [lrange $sorted $half end] $limit]]
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set points {}
      break
    }
    lappend points [concat [pin_centre $iterm] [list $iterm]]
  }
  if {[llength $points] > 0 &&
      [span_of [concat $points [list [pin_centre $driver]]]] > $leaf_span} {
    lappend leaf_nets [list $net $driver $points]
  }
}

set leaf_copies 0
foreach entry $leaf_nets {
  lassign $entry net driver points
  set leaf   [$driver getInst]
  set master [$leaf getMaster]
  set trunk  NULL
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isInputSignal]} {
      set trunk [$leaf_iterm getNet]
      set input [[$leaf_iterm getMTerm] getName]
    }
  }
  set output [[$driver getMTerm] getName]
  lassign [$leaf getLocation] lx ly

  set groups [bisect $points $group_span]
  set nearest 0
  set nearest_dist -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach point [lindex $groups $index] {
      set dist [expr {abs([lindex $point 0] - $lx) + abs([lindex $point 1] - $ly)}]
      if {$nearest_dist < 0 || $dist < $nearest_dist} {
        set nearest_dist $dist
        set nearest $index
      }
    }
  }

  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {$index == $nearest} {
      set buffer $leaf
    } else {
      set buffer [odb::dbInst_create $block $master clkbuf_leaf_copy_$leaf_copies]
      set copy   [odb::dbNet_create $block clknet_leaf_copy_$leaf_copies]
      $copy setSigType CLOCK
      [$buffer findITerm $input]  connect $trunk
      [$buffer findITerm $output] connect $copy
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $copy
      }
      incr leaf_copies
    }
    set sx 0
    set sy 0
    foreach point $group {
      incr sx [lindex $point 0]
      incr sy [lindex $point 1]
    }
    set bx [expr {$sx / [llength $group]}]
    set by [expr {$sy / [llength $group]}]
    set bx [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $bx))}]
    set by [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $by))}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 863 [format "%s: %d registers over %.1f um, cut into %d groups" \
    [$net getName] [llength $points] [expr {[span_of $points] / double([$block getDbUnitsPerMicron])}] [llength $groups]]
}
utl::info FLW 864 "$leaf_copies leaf buffer copies on [llength $leaf_nets] wide leaves"
global_connect

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so most
# neighbours hang on different leaves and some on different trees. They are
# stitched again in tree order, leaf by leaf, now that the leaves are final.
source [file join [file dirname [info script]] scan_restitch.tcl]

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The SDC is read again now that the tree exists, so at_mean_arrival gives
# each port delay its reference pin at the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# ------------------------------------------------------------------------------
# Macro clock branches
# ------------------------------------------------------------------------------

# Each SRAM must be clocked within 20 ps of the mean of the registers at the
# other end of its paths. A pin far from every leaf (the upper table macros'
# clock pins at the north edge, about 120 um above the prefix decoder) is
# late by the wire to it. Such a branch is started up to three levels up the
# tree instead, with one relay buffer for each level skipped, the first
# beside the buffer it copies and the rest spaced evenly on the line to the
# pin, so the macro keeps the registers' buffer count, the start net does not
# stretch, and no wire is longer than its share. The choice with the arrival nearest the
# registers' mean, by the placement estimate, is kept. A start that would
# delay the other sinks of its net by more than feed_shift is not taken.
# Branches more than branch_tolerance late are tuned, then every branch that
# is still or again out of it, since relays that share a net slow each other.
set branch_tolerance 15.0
set feed_shift       8.0
set max_levels       3

proc macro_registers {name} {
  set outputs {}
  set inputs  {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $outputs -endpoints_only -flat] \
                      [get_fanin -to $inputs -startpoints_only -flat]] {
    set cell [get_cells -of_objects $pin]
    if {![string match fake* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  set clock_pins {}
  foreach cell [dict values $registers] {
    lappend clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
  }
  return $clock_pins
}

proc mean_arrival {pins} {
  set sum   0.0
  set count 0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc latest_arrival {iterms} {
  set latest 0.0
  foreach iterm $iterms {
    set time [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$time ne "" && $time ne "INF"} {
      set latest [expr {max($latest, $time)}]
    }
  }
  return $latest
}

proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The relay chain for a start levels above the trunk: the buffers of the
# levels skipped, from the highest down, each copied onto the line from the
# highest one to the pin. The first stands beside the buffer it copies, so
# the start net does not stretch, and the rest divide the line evenly.
# Returns the relays.
proc build_relays {branch levels x y} {
  set block [ord::get_db_block]
  lassign $branch name mterm buffer leaf
  set level_buffers {}
  set net [[buffer_input $buffer] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set level_buffers [linsert $level_buffers 0 [$driver getInst]]
    set net [[buffer_input [$driver getInst]] getNet]
  }

  lassign [[lindex $level_buffers 0] getLocation] fx fy
  set relays {}
  set feed   $net
  set step   0
  foreach level_buffer $level_buffers {
    incr step
    set relay [odb::dbInst_create $block [$level_buffer getMaster] "[$buffer getName]_relay_$step"]
    set out   [odb::dbNet_create $block "[[[buffer_output $buffer] getNet] getName]_relay_$step"]
    $out setSigType CLOCK
    [buffer_input $relay] connect $feed
    [buffer_output $relay] connect $out
    set fraction [expr {double($step - 1) / $levels}]
    place_in_core $relay [expr {$fx + $fraction * ($x - $fx)}] [expr {$fy + $fraction * ($y - $fy)}]
    lappend relays $relay
    set feed $out
  }
  [buffer_input $buffer] disconnect
  [buffer_input $buffer] connect $feed
  return $relays
}

proc feed_net {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set net [[buffer_input [$driver getInst]] getNet]
  }
  return $net
}

proc remove_relays {relays trunk buffer} {
  if {[llength $relays] == 0} {
    return
  }
  [buffer_input $buffer] disconnect
  [buffer_input $buffer] connect $trunk
  foreach relay $relays {
    set out [[buffer_output $relay] getNet]
    odb::dbInst_destroy $relay
    odb::dbNet_destroy $out
  }
}

# The relays of each branch, and the trunk it started from. ORFS sources
# this file inside a procedure, so the records that tune_branch keeps are
# global.
set ::branch_relays [dict create]
set ::branch_trunks [dict create]
foreach branch $macro_branches {
  lassign $branch name mterm buffer leaf
  dict set ::branch_relays $name {}
  dict set ::branch_trunks $name [[buffer_input $buffer] getNet]
}

proc branch_offset {branch} {
  lassign $branch name mterm buffer leaf
  set registers [macro_registers $name]
  return [list [expr {[get_property [get_pins $name/$mterm] arrival_max_rise] - [mean_arrival $registers]}] \
               [llength $registers]]
}

# Every start from the trunk up to max_levels is tried afresh, since other
# branches that hang on the same nets since the last try move this one.
proc tune_branch {branch max_levels feed_shift} {
  set block [ord::get_db_block]
  lassign $branch name mterm buffer leaf
  set trunk [dict get $::branch_trunks $name]
  remove_relays [dict get $::branch_relays $name] $trunk $buffer
  dict set ::branch_relays $name {}
  lassign [pin_centre [[$block findInst $name] findITerm $mterm]] x y

  estimate_parasitics -placement
  set best [list 0 [lindex [branch_offset $branch] 0]]
  for {set levels 1} {$levels <= $max_levels} {incr levels} {
    set feed [feed_net $trunk $levels]
    if {$feed eq "NULL"} {
      break
    }
    set others [sink_iterms $feed]
    set before [latest_arrival $others]
    set relays [build_relays $branch $levels $x $y]
    estimate_parasitics -placement
    set candidate [lindex [branch_offset $branch] 0]
    set shift     [expr {[latest_arrival $others] - $before}]
    utl::info FLW 866 [format "%s: %+.1f ps from %s, its other sinks %+.1f ps" $name $candidate [$feed getName] $shift]
    if {$shift <= $feed_shift && abs($candidate) < abs([lindex $best 1])} {
      set best [list $levels $candidate]
    }
    remove_relays $relays $trunk $buffer
  }

  set levels [lindex $best 0]
  if {$levels > 0} {
    dict set ::branch_relays $name [build_relays $branch $levels $x $y]
  }
  estimate_parasitics -placement
  return $levels
}

# A first pass over the late branches, then a second over every branch that
# the first left or moved out of tolerance.
estimate_parasitics -placement
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach branch $macro_branches {
    lassign $branch name mterm buffer leaf
    lassign [branch_offset $branch] offset count
    if {($pass == 1 && $offset <= $branch_tolerance) || ($pass == 2 && abs($offset) <= $branch_tolerance)} {
      continue
    }
    set levels [tune_branch $branch $max_levels $feed_shift]
    lassign [branch_offset $branch] offset count
    utl::info FLW 867 [format "pass %d, %s: %+.1f ps against %d registers, fed %d levels above its trunk" \
      $pass $name $offset $count $levels]
  }
}

foreach branch $macro_branches {
  lassign $branch name mterm buffer leaf
  lassign [branch_offset $branch] offset count
  utl::info FLW 865 [format "%s: %+.1f ps against %d registers, %d relays" \
    $name $offset $count [llength [dict get $::branch_relays $name]]]
}
global_connect

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup

# A scan link whose two flip-flops share a leaf net sees no skew but the
# leaf wire's, and it has about 15 ps of hold at the fast corner without a
# buffer, so the flow's hold margin would buffer nearly every one. It is held
# to link_margin instead. In run P12 the unbuffered links of this kind lost
# at most 4.7 ps from this stage's estimate to extraction, so 15 ps keeps
# them above P12's worst hold of 9.4 ps. The links keep a false path
# afterwards, so that the repair after global routing does not buffer them
# to the flow's margin. Sign-off and the hold ECO stage still time them
# under the mode constraints.
set link_margin 15
set leaf_links  {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm SI] getNet]]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
    continue
  }
  if {[[[$driver getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    lappend leaf_links [get_pins "[$inst getName]/SI"]
  }
}
utl::info FLW 868 "[llength $leaf_links] scan links inside one leaf, held to $link_margin ps of hold"

set_false_path -hold -to $leaf_links
repair_timing_helper -hold
unset_path_exceptions -hold -to $leaf_links
repair_timing -hold -hold_margin $link_margin -verbose
set_false_path -hold -to $leaf_links

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair"
