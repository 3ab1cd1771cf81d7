# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_utilization  52.0
set utilization_below   6.0
set utilization_above   1.0
set target_aspect       1.6
set aspect_tolerance    0.01
set macro_halo          2.0
set min_channel         20.0
set free_track_period   3
set top_routing_layer   M7
set top_supply_layer    M9
set max_chains          16
set max_slvt_percent    25.0

# West to east, as the SRAM kinds are found in instance names
set macro_order {u_table_ram u_window_ram u_cache_ram u_subimage_ram u_row_ram u_palette_ram}

read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set failed 0

# Misses listed in signoff/pending under floorplan_ITEM stay open
set open_items [dict create]
set pending_file $::env(CHECK_PENDING)
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match floorplan_* $key]} {
      dict set open_items $key 1
    }
  }
  close $stream
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc verdict {ok item measured target} {
  upvar #0 failed failed open_items open_items
  set key "floorplan_[string map {" " _} $item]"
  if {$ok} {
    set word PASS
  } elseif {[dict exists $open_items $key]} {
    set word OPEN
  } else {
    set word FAIL
    incr failed
  }
  puts [format "%-5s %-28s %-34s %s" $word $item $measured $target]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {rect {grow 0}} {
  return [list [expr {[$rect xMin] - $grow}] [expr {[$rect yMin] - $grow}] \
               [expr {[$rect xMax] + $grow}] [expr {[$rect yMax] + $grow}]]
}

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

set macros   {}
set cells    {}
set logic    0
set slvt     0
set scan     0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name]} {
    incr scan
  }
}

set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set aspect      [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] "die aspect" \
  [format "%.3f (%.2f x %.2f um)" $aspect $die_width $die_height] \
  [format "%.2f +- %.2f" $target_aspect $aspect_tolerance]

# The placed figure sits below the final one, before the clock tree and
# timing repair add their cells.
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low         [expr {$target_utilization - $utilization_below}]
set high        [expr {$target_utilization + $utilization_above}]
verdict [expr {$utilization >= $low && $utilization <= $high}] "utilization" \
  [format "%.1f%% (cells %.0f, SRAMs %.0f um2)" $utilization $cell_area $macro_area] \
  [format "%.0f%% to %.0f%%" $low $high]

set slvt_percent [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
verdict [expr {$slvt_percent <= $max_slvt_percent}] "SLVT share" \
  [format "%.1f%% of %d cells" $slvt_percent $logic] [format "at most %.0f%%" $max_slvt_percent]

# ------------------------------------------------------------------------------
# Macro keep-outs
# ------------------------------------------------------------------------------

# Cells are judged once they sit on row sites. Global placement still lets
# them spill into the halo, and the rows alone decide where they will land.
set site_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set site_rows $y [list $x [[$row getSite] getWidth]]
}
set legalized 1
foreach cell $cells {
  # A flipped cell's origin is its top edge, so the top row's cells would
  # look off the rows: compare the lower-left corner.
  lassign [$cell getLocation] x y
  if {![dict exists $site_rows $y] ||
      ($x - [lindex [dict get $site_rows $y] 0]) % [lindex [dict get $site_rows $y] 1]} {
    set legalized 0
    break
  }
}

set halo [expr {round($macro_halo * $dbu)}]
set rows_near  0
set cells_near 0
foreach inst $macros {
  set keep_out [box [$inst getBBox] [expr {$halo - 1}]]
  foreach row [$block getRows] {
    if {[overlaps [box [$row getBBox]] $keep_out]} {
      incr rows_near
    }
  }
  if {!$legalized} {
    continue
  }
  foreach cell $cells {
    if {[overlaps [box [$cell getBBox]] $keep_out]} {
      incr cells_near
    }
  }
}
verdict [expr {$rows_near == 0}] "rows clear of SRAM halos" "$rows_near rows inside" \
  [format "none within %.1f um" $macro_halo]
if {$legalized} {
  verdict [expr {$cells_near == 0}] "cells clear of SRAM halos" "$cells_near cells inside" \
    [format "none within %.1f um" $macro_halo]
} else {
  verdict 0 "cells clear of SRAM halos" "not on row sites yet" "after detailed placement"
}

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------

set unplaced 0
set off_north 0
set blind 0
set apart 0
set order {}
foreach inst $macros {
  if {![$inst isFixed]} {
    incr unplaced
  }
  set bbox [$inst getBBox]
  set clk  [[$inst findITerm clk] getBBox]

  # Pins face east or west; the space they face must be a channel.
  set facing [expr {[$clk xMin] - [$bbox xMin] < [$bbox xMax] - [$clk xMax] ? "west" : "east"}]
  set edge   [expr {$facing eq "west" ? [$bbox xMin] : [$bbox xMax]}]
  set reach  [expr {$facing eq "west" ? $edge - [$core xMin] : [$core xMax] - $edge}]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other eq $inst || [$obox yMax] <= [$bbox yMin] || [$obox yMin] >= [$bbox yMax]} {
      continue
    }
    if {$facing eq "west" && [$obox xMax] <= $edge} {
      set reach [expr {min($reach, $edge - [$obox xMax])}]
    }
    if {$facing eq "east" && [$obox xMin] >= $edge} {
      set reach [expr {min($reach, [$obox xMin] - $edge)}]
    }
  }
  if {[um $reach] < $min_channel} {
    incr blind
    puts "      [$inst getName] faces $facing onto [format %.1f [um $reach]] um"
  }

  # Columns hang from the north edge of the core.
  set above [expr {[$core yMax] - [$bbox yMax]}]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox xMin] < [$bbox xMax] && [$bbox xMin] < [$obox xMax] &&
        [$obox yMin] >= [$bbox yMax]} {
      set above [expr {min($above, [$obox yMin] - [$bbox yMax])}]
    }
  }
  if {[um $above] > 0.1} {
    incr off_north
    puts "      [$inst getName] stands [format %.2f [um $above]] um below its column"
  }

  # The two macros of a column meet with their clock pins at mid-column, the
  # table macros with their first read-data pins.
  set meeting [expr {[string match u_table_ram* [$inst getName]] ? "rd_out\[0\]" : "clk"}]
  set pin [[$inst findITerm $meeting] getBBox]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other eq $inst || [$obox xMin] != [$bbox xMin] || [$obox yMin] < [$bbox yMax]} {
      continue
    }
    set other_pin [[$other findITerm $meeting] getBBox]
    if {abs([$other_pin yMin] - [$pin yMin]) > 2 * $halo} {
      incr apart
      puts "      [$inst getName] and [$other getName] have their $meeting pins [format %.1f [um [expr {abs([$other_pin yMin] - [$pin yMin])}]]] um apart"
    }
  }

  foreach kind $macro_order {
    if {[string match "${kind}*" [$inst getName]]} {
      lappend order [list [$bbox xMin] [lsearch $macro_order $kind]]
    }
  }
}

set ranks {}
foreach entry [lsort -integer -index 0 $order] {
  lappend ranks [lindex $entry 1]
}
set in_order [expr {[llength $order] == [llength $macros] && $ranks eq [lsort -integer $ranks]}]

verdict [expr {$unplaced == 0 && [llength $macros] > 0}] "SRAMs fixed" "[llength $macros] SRAMs, $unplaced not fixed" "all fixed"
verdict $in_order "SRAM order" "west to east by kind" [join $macro_order " "]
verdict [expr {$off_north == 0}] "columns on the north edge" "$off_north below" "flush"
verdict [expr {$blind == 0}] "pins face a channel" "$blind facing less" [format "at least %.0f um" $min_channel]
verdict [expr {$apart == 0}] "column pairs mirrored" "$apart pairs apart" "clock or read-data pins at mid-column"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set wrong_side {}
set unplaced_pins 0
set supply_off 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$type eq "POWER" || $type eq "GROUND"} {
        if {$layer ne $top_supply_layer} {
          incr supply_off
        }
        continue
      }
      if {[string match s_axis_* $name]} {
        set side west
        set expected $::env(IO_PLACER_H)
      } elseif {[string match m_axis_* $name]} {
        set side east
        set expected $::env(IO_PLACER_H)
      } else {
        set side south
        set expected $::env(IO_PLACER_V)
      }
      set at [dict create west [expr {[$shape xMin] == [$die xMin]}] \
                          east [expr {[$shape xMax] == [$die xMax]}] \
                          south [expr {[$shape yMin] == [$die yMin]}]]
      if {![dict get $at $side] || $layer ne $expected} {
        lappend wrong_side "$name ($layer)"
      }
    }
  }
  if {($type ne "POWER" && $type ne "GROUND") && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced_pins
  }
}
verdict [expr {[llength $wrong_side] == 0 && $unplaced_pins == 0}] "pin sides" \
  "[llength $wrong_side] misplaced, $unplaced_pins unplaced" "s_axis west, m_axis east, rest south"
if {[llength $wrong_side]} {
  puts "      [lrange $wrong_side 0 9]"
}
verdict [expr {$supply_off == 0}] "supply pins" "$supply_off shapes off $top_supply_layer" "on $top_supply_layer"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set layers_ok 1
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set layer [$tech findLayer $::env($setting)]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    set layers_ok 0
  }
}
if {$::env(MAX_ROUTING_LAYER) ne $top_routing_layer} {
  set layers_ok 0
}
verdict $layers_ok "routing layers" "signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)" \
  "M1 to $top_routing_layer"

# ------------------------------------------------------------------------------
# Free M7 tracks
# ------------------------------------------------------------------------------

set m7      [$tech findLayer $top_routing_layer]
set tracks  [$block findTrackGrid $m7]
set half    [expr {[$m7 getWidth] / 2}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[$shape getTechLayer] eq $m7 && [$shape yMin] <= [$die yMin] && [$shape yMax] >= [$die yMax]} {
    dict set blocked [expr {([$shape xMin] + [$shape xMax]) / 2}] [list [$shape xMin] [$shape xMax]]
  }
}

set free 0
set open_tracks 0
set index 0
set free_spans {}
foreach x [$tracks getGridX] {
  if {$index % $free_track_period == 0} {
    incr free
    if {![dict exists $blocked $x] ||
        [lindex [dict get $blocked $x] 0] > $x - $half || [lindex [dict get $blocked $x] 1] < $x + $half} {
      incr open_tracks
    }
    lappend free_spans [list [expr {$x - $half}] [expr {$x + $half}]]
  }
  incr index
}

# Supply straps on M7 must keep off the free tracks too.
set strap_hits 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
        continue
      }
      foreach span $free_spans {
        if {[$shape xMin] < [lindex $span 1] && [lindex $span 0] < [$shape xMax]} {
          incr strap_hits
        }
      }
    }
  }
}

verdict [expr {$open_tracks == 0 && $free > 0}] "free M7 tracks" \
  "$free of $index kept, $open_tracks unblocked" "one in $free_track_period over the die"
verdict [expr {$strap_hits == 0}] "M7 straps off free tracks" "$strap_hits on free tracks" "none"

# ------------------------------------------------------------------------------
# M7 strap ends at supply cuts
# ------------------------------------------------------------------------------

# An M7 strap is one track wide, as wide as the V6 and V7 cuts in it, so the
# strap must run past each cut by the 11 nm of enclosure that the design
# rule manual asks on two opposite sides (V6.M7.EN.2, V7.M7.EN.1). Each cut of
# the supply grid is measured against the M7 strap that holds it, over the
# whole die; a cut that no strap holds counts as 0 nm.
set m7_end_rule 0.011
set strap_ends 1e9
set strap_end_at ""
set cuts 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set straps [dict create]
  set held {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        lassign [$shape getViaXY] vx vy
        foreach cut [$via getBoxes] {
          if {[[$cut getTechLayer] getName] in {V6 V7}} {
            lappend held [list [expr {$vx + [$cut xMin]}] [expr {$vy + [$cut yMin]}] \
                               [expr {$vx + [$cut xMax]}] [expr {$vy + [$cut yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        dict lappend straps [$shape xMin] [list [$shape xMax] [$shape yMin] [$shape yMax]]
      }
    }
  }
  foreach cut $held {
    lassign $cut cx0 cy0 cx1 cy1
    incr cuts
    set best 0
    if {[dict exists $straps $cx0]} {
      foreach strap [dict get $straps $cx0] {
        lassign $strap sx1 sy0 sy1
        if {$sx1 >= $cx1 && $sy0 <= $cy0 && $sy1 >= $cy1} {
          set best [expr {max($best, min($cy0 - $sy0, $sy1 - $cy1))}]
        }
      }
    }
    if {$best < $strap_ends} {
      set strap_ends $best
      set strap_end_at [format "(%.3f, %.3f)" [um $cx0] [um $cy1]]
    }
  }
}
if {$cuts == 0} {
  verdict 0 "M7 strap ends at cuts" "no V6 or V7 cut in the supply grid" ">= [expr {$m7_end_rule * 1000}] nm"
} else {
  verdict [expr {[um $strap_ends] >= $m7_end_rule - 1e-9}] "M7 strap ends at cuts" \
    [format "%.0f nm least, %s, %d cuts" [expr {[um $strap_ends] * 1000}] $strap_end_at $cuts] \
    ">= [expr {$m7_end_rule * 1000}] nm"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set chains_in  0
set chains_out 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [$net getITerms]]
  if {[string match test_si* [$bterm getName]] && $loads > 0} {
    incr chains_in
  }
  if {[string match test_so* [$bterm getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        incr chains_out
      }
    }
  }
}
if {$scan == 0} {
  verdict 0 "scan chains" "no scan flip-flops yet" "at most $max_chains"
} else {
  verdict [expr {$chains_in == $chains_out && $chains_in > 0 && $chains_in <= $max_chains}] "scan chains" \
    "$chains_in in, $chains_out out, $scan scan flip-flops" "at most $max_chains"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failed} {
  utl::error FLW 831 "$failed floorplan checks failed on $::env(CHECK_ODB)"
}
utl::info FLW 832 "floorplan checks passed on $::env(CHECK_ODB)"
