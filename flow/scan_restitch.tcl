# ==============================================================================
# scan_restitch.tcl : scan chains stitched again along the clock tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains of each clock port, as stitched after global placement
set chain_plan [dict create \
  core_clk   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} \
  fabric_clk {15}]

# ------------------------------------------------------------------------------
# Flip-flops in tree order
# ------------------------------------------------------------------------------

# Depth first from the clock port, so the flip-flops of one leaf net follow
# each other and neighbouring leaves hang on the same branch. The children of
# a net are taken west to east, then south to north.
proc restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_walk {net inverted} {
  set leaf     {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {^SDF([HL])x} $master -> edge] && $pin eq "CLK"} {
      lappend leaf [list $inst {*}[restitch_centre $inst] [expr {($edge eq "L") != $inverted}]]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend branches [list [[$inst findITerm GCLK] getNet] $inverted {*}[restitch_centre $inst]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind] && $pin eq "A"} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend branches [list [$out getNet] [expr {$kind in {INV CKINV} ? !$inverted : $inverted}] \
          {*}[restitch_centre $inst]]
      }
    }
  }

  set order [list $leaf]
  foreach branch [lsort -integer -index 2 [lsort -integer -index 3 $branches]] {
    lassign $branch child child_inverted
    lappend order {*}[restitch_walk $child $child_inverted]
  }
  return [lsearch -all -inline -not -exact $order {}]
}

# Nearest neighbour inside a leaf, from the flip-flop nearest the last one
proc restitch_leaf_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_dist -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [lindex $flops $index] inst fx fy
      set dist [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_dist < 0 || $dist < $best_dist} {
        set best $index
        set best_dist $dist
      }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign $flop inst x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc restitch_port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each clock's tree order is cut into runs of equal length, one a chain. The
# runs go to the chains by x, as the strips of the first stitching did, and
# each run is turned so that its ends lie nearer their own ports.
set chain_order [dict create]
set total 0
dict for {clock chains} $chain_plan {
  set members {}
  set x 0
  set y 0
  foreach leaf [restitch_walk [[$block findBTerm $clock] getNet] 0] {
    foreach flop [restitch_leaf_order $leaf $x $y] {
      lappend members $flop
      lassign $flop inst x y
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 876 "No scan flip-flops on the $clock tree for chains $chains."
  }
  incr total [llength $members]

  set by_port {}
  foreach index $chains {
    set si [restitch_port_centre [$block findBTerm "test_si\[$index\]"]]
    set so [restitch_port_centre [$block findBTerm "test_so\[$index\]"]]
    lappend by_port [list $index [expr {[lindex $si 0] + [lindex $so 0]}] $si $so]
  }
  set by_port [lsort -integer -index 1 $by_port]

  set count [llength $members]
  set first 0
  set runs  {}
  for {set position 0} {$position < [llength $chains]} {incr position} {
    set size [expr {$count / [llength $chains] + ($position < $count % [llength $chains])}]
    set run  [lrange $members $first [expr {$first + $size - 1}]]
    incr first $size
    set sx 0
    foreach flop $run {
      incr sx [lindex $flop 1]
    }
    lappend runs [list [expr {$sx / [llength $run]}] $run]
  }
  set runs [lsort -integer -index 0 $runs]

  foreach entry $by_port run_entry $runs {
    lassign $entry index key si so
    set order [lindex $run_entry 1]
    set head [lrange [lindex $order 0] 1 2]
    set tail [lrange [lindex $order end] 1 2]
    if {[restitch_distance $si $tail] + [restitch_distance $so $head] <
        [restitch_distance $si $head] + [restitch_distance $so $tail]} {
      set order [lreverse $order]
    }

    # Falling-edge flip-flops lead, so each still counts as one shift stage
    set order [concat [lsearch -all -inline -exact -index 3 $order 1] \
                      [lsearch -all -inline -exact -index 3 $order 0]]

    # No chain may end on a synchronizer's first stage, which can go
    # metastable and which no mode holds at test_so.
    set last [expr {[llength $order] - 1}]
    if {[string match *sync.first* [[lindex $order $last 0] getName]]} {
      set swap [expr {$last - 1}]
      while {$swap >= 0 && [string match *sync.first* [[lindex $order $swap 0] getName]]} {
        incr swap -1
      }
      if {$swap < 0} {
        utl::error FLW 877 "Chain $index holds only synchronizer first stages."
      }
      set moved [lindex $order $swap]
      lset order $swap [lindex $order $last]
      lset order $last $moved
    }

    dict set chain_order $index [list $clock $order]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$total != $scan_flops} {
  utl::error FLW 878 "The clock trees reach $total of $scan_flops scan flip-flops."
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# The chain ends keep their port buffers and test_mode gates.
set old_drivers [dict create]
proc restitch_connect {iterm net old_drivers_name} {
  upvar $old_drivers_name old_drivers
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    foreach driver [$old getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set old_drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
    $iterm disconnect
  }
  $iterm connect $net
}

set links 0
set wire  [dict create]
foreach index [lsort -integer [dict keys $chain_order]] {
  lassign [dict get $chain_order $index] clock order
  set previous [[[$block findInst scan_in_gate_$index] findITerm Y] getNet]

  set length 0
  set last_x {}
  foreach flop $order {
    lassign $flop inst x y
    restitch_connect [$inst findITerm SI] $previous old_drivers

    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_relink_[incr links]]
      $qn connect $previous
    }
    if {$last_x ne ""} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }
  dict set wire $index [expr {$length / double($dbu)}]

  restitch_connect [[$block findInst scan_out_gate_$index] findITerm A] $previous old_drivers
}

# Buffers that repair put on the old links and that now drive nothing stay
# in place. Destroying them inside the clock tree stage made the following
# repair_design stop on a stale pin (ORD-2018).
set unloaded 0
dict for {name inst} $old_drivers {
  set out  [[$inst findITerm Y] getNet]
  set used [expr {$out ne "NULL" && [llength [$out getBTerms]] > 0}]
  if {$out ne "NULL"} {
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        set used 1
      }
    }
  }
  if {!$used} {
    incr unloaded
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Written by flow/scan_restitch.tcl"
puts $report [format "%-6s %-11s %7s %9s  %-60s %s" chain clock length wire_um first last]
set lengths [dict create]
foreach index [lsort -integer [dict keys $chain_order]] {
  lassign [dict get $chain_order $index] clock order
  puts $report [format "%-6d %-11s %7d %9.1f  %-60s %s" $index $clock [llength $order] \
    [dict get $wire $index] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  dict lappend lengths $clock [llength $order]
}
foreach index [lsort -integer [dict keys $chain_order]] {
  puts $report "\nchain $index"
  foreach flop [lindex [dict get $chain_order $index] 1] {
    puts $report [[lindex $flop 0] getName]
  }
}
close $report

set summary {}
dict for {clock sizes} $lengths {
  set sizes [lsort -integer $sizes]
  set range [lindex $sizes 0]
  if {[lindex $sizes end] != $range} {
    append range " to [lindex $sizes end]"
  }
  lappend summary "[llength $sizes] on $clock of $range"
}
set total_wire [tcl::mathop::+ {*}[dict values $wire]]
utl::info FLW 875 [format "Stitched %d scan flip-flops again along the clock tree into %d chains, %s, with %.0f um of chain wire, %d link buffers left without a load." \
  $total [dict size $chain_order] [join $summary ", "] $total_wire $unloaded]
