# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains of each clock port
set chain_plan [dict create \
  core_clk   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} \
  fabric_clk {15}]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Clock port behind a clock pin, and whether the path inverts. Clock gates
# are crossed from GCLK to CLK, buffers and inverters from output to A.
proc scan_clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }

    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }

    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      if {$kind in {INV CKINV}} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

# Order one half strip in bands, x reversing from band to band
proc scan_serpentine {flops band northward} {
  if {[llength $flops] == 0} {
    return {}
  }
  set bottom [lindex [lsort -integer -index 2 $flops] 0 2]
  set keyed {}
  foreach flop $flops {
    set row [expr {([lindex $flop 2] - $bottom) / $band}]
    set x   [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend keyed [list $row $x $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  if {$northward} {
    set keyed [lsort -integer -index 0 -increasing $keyed]
  } else {
    set keyed [lsort -integer -index 0 -decreasing $keyed]
  }
  return [lmap item $keyed {lindex $item 2}]
}

# Buffer in the core next to a port, on the site grid; legalized later
proc scan_port_buffer {name master bterm} {
  set block  [ord::get_db_block]
  set inst   [odb::dbInst_create $block $master $name]

  set core   [$block getCoreArea]
  set row    [lindex [$block getRows] 0]
  set site   [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set pin    [$bterm getBBox]

  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $height * $height}]

  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ------------------------------------------------------------------------------
# Scan flip-flops by clock
# ------------------------------------------------------------------------------

set flops [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }

  set source [scan_clock_source [$inst findITerm CLK]]
  if {$source eq "" || ![dict exists $chain_plan [lindex $source 0]]} {
    utl::error FLW 851 "No chain clock reaches [$inst getName] (traced to '[lindex $source 0]')."
  }

  set falling [expr {($edge eq "L") != [lindex $source 1]}]
  set box     [$inst getBBox]
  set x       [expr {([$box xMin] + [$box xMax]) / 2}]
  set y       [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops [lindex $source 0] [list $inst $x $y $falling]
  incr total
}
if {$total == 0} {
  utl::error FLW 852 "No scan flip-flops to stitch."
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each clock's flip-flops are cut by x into equal strips, one a chain, given
# to the chains in the order of their ports from west to east. A chain runs
# north through the half of its strip nearer its scan input and returns
# south through the other half, each half walked in serpentine bands, so both
# of its ends lie near the south edge where the test ports are.
# Bands of eight rows gave the least chain wire on the placed block, about
# 10% less than bands of four or of two rows.
set band_height [expr {round(2.16 * $dbu)}]

set chain_order [dict create]
dict for {clock chains} $chain_plan {
  if {![dict exists $flops $clock]} {
    utl::error FLW 853 "No scan flip-flops on $clock for chains $chains."
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]

  set by_port {}
  foreach index $chains {
    set si [[$block findBTerm "test_si\[$index\]"] getBBox]
    set so [[$block findBTerm "test_so\[$index\]"] getBBox]
    lappend by_port [list $index [expr {[$si xMin] + [$so xMin]}] [expr {[$si xMin] <= [$so xMin]}]]
  }
  set by_port [lsort -integer -index 1 $by_port]

  set count    [llength $members]
  set first    0
  set position 0
  foreach entry $by_port {
    lassign $entry index key west_first
    set size  [expr {$count / [llength $chains] + ($position < $count % [llength $chains])}]
    set strip [lrange $members $first [expr {$first + $size - 1}]]
    incr first $size
    incr position

    set middle [expr {($size + 1) / 2}]
    set west   [lrange $strip 0 [expr {$middle - 1}]]
    set east   [lrange $strip $middle end]
    if {$west_first} {
      set order [concat [scan_serpentine $west $band_height 1] [scan_serpentine $east $band_height 0]]
    } else {
      set order [concat [scan_serpentine $east $band_height 1] [scan_serpentine $west $band_height 0]]
    }

    # Falling-edge flip-flops lead, so each still counts as one shift stage
    set order [concat [lsearch -all -inline -exact -index 3 $order 1] \
                      [lsearch -all -inline -exact -index 3 $order 0]]

    # A synchronizer's first stage can go metastable, so it must not drive
    # test_so, which no mode holds. Inside a chain its QN reaches only the
    # next SI, which the scan enable blocks outside shift.
    set last [expr {[llength $order] - 1}]
    if {[string match *sync.first* [[lindex $order $last 0] getName]]} {
      set swap [expr {$last - 1}]
      while {$swap >= 0 && [string match *sync.first* [[lindex $order $swap 0] getName]]} {
        incr swap -1
      }
      if {$swap < 0} {
        utl::error FLW 854 "Chain $index holds only synchronizer first stages."
      }
      set moved [lindex $order $swap]
      lset order $swap [lindex $order $last]
      lset order $last $moved
    }

    dict set chain_order $index [list $clock $order]
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# The platform's smallest buffer. The clock tree stage erases
# MIN_BUF_CELL_AND_PORTS, so it comes from HOLD_BUF_CELL.
set buffer_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$mterm getIoType] eq "INPUT"} {
    set buffer_in [$mterm getName]
  } else {
    set buffer_out [$mterm getName]
  }
}

# The chain ends are ANDed with test_mode, so in functional operation the
# scan ports neither reach a flip-flop nor follow one. Without the gates a
# functional mode would time test_si and test_so against the core clock,
# while their 4 ns budgets only fit the shift clock.
set gate_master [[ord::get_db] findMaster [regsub {^BUFx\d+} [$buffer_master getName] AND2x2]]
set test_mode_net [[$block findBTerm test_mode] getNet]
set mode_loads [$test_mode_net getITerms]
if {[llength $mode_loads] == 1 && [string match BUF* [[[[lindex $mode_loads 0] getInst] getMaster] getName]]} {
  set test_mode_net [[[lindex $mode_loads 0] getInst] findITerm $buffer_out]
  set test_mode_net [$test_mode_net getNet]
}

proc scan_mode_gate {name master data mode} {
  set gate [odb::dbInst_create [ord::get_db_block] $master $name]
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $mode
  set out [odb::dbNet_create [ord::get_db_block] ${name}_out]
  [$gate findITerm Y] connect $out
  return [list $gate $out]
}

set old_nets [dict create]
set gates    0
set buffers  0
set links    0
set wire     [dict create]
foreach index [lsort -integer [dict keys $chain_order]] {
  lassign [dict get $chain_order $index] clock order
  set si_port [$block findBTerm "test_si\[$index\]"]
  set so_port [$block findBTerm "test_so\[$index\]"]

  # Scan input
  set buffer [scan_port_buffer scan_in_buffer_$index $buffer_master $si_port]
  [$buffer findITerm $buffer_in] connect [$si_port getNet]
  set buffered [odb::dbNet_create $block scan_in_$index]
  [$buffer findITerm $buffer_out] connect $buffered
  incr buffers
  lassign [scan_mode_gate scan_in_gate_$index $gate_master $buffered $test_mode_net] gate previous
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  incr gates

  # Flip-flop to flip-flop
  set length 0
  set last_x {}
  foreach flop $order {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      dict set old_nets [$old getName] $old
      $si disconnect
    }
    $si connect $previous

    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[incr links]]
      $qn connect $previous
    }
    if {$last_x ne ""} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }
  dict set wire $index [expr {$length / double($dbu)}]

  # Scan output, replacing the constant that the RTL ties to the port
  set so_net [$so_port getNet]
  if {$so_net eq "NULL" || [llength [$so_net getBTerms]] > 1} {
    set so_net [odb::dbNet_create $block scan_out_$index]
    $so_port connect $so_net
  }
  foreach iterm [$so_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 855 "test_so\[$index\] is driven by [$driver getName], not a tie cell."
    }
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  set buffer [scan_port_buffer scan_out_buffer_$index $buffer_master $so_port]
  lassign [scan_mode_gate scan_out_gate_$index $gate_master $previous $test_mode_net] gate gated
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  incr gates
  [$buffer findITerm $buffer_in] connect $gated
  [$buffer findITerm $buffer_out] connect $so_net
  incr buffers
}

# ------------------------------------------------------------------------------
# Release ties
# ------------------------------------------------------------------------------

set released 0
dict for {name net} $old_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr released
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Written by flow/scan_stitch.tcl"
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
utl::info FLW 850 [format "Stitched %d scan flip-flops into %d chains, %s, with %.0f um of chain wire, %d port buffers and %d test_mode gates added, %d ties released." \
  $total [dict size $chain_order] [join $summary ", "] $total_wire $buffers $gates $released]
