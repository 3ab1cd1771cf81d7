# ==============================================================================
# eco_hold.tcl : hold fixes on the routed layout by threshold swaps
# ==============================================================================

# One mode and one corner a session, as ECO_MODE and ECO_CORNER select, and
# ECO_STEP one of three steps. Guard, at the slow corner, lists the cells
# with less setup slack than the guard. Swap, at the fast corner, swaps the
# other cells on paths that miss hold by less than the margin for their
# slower threshold variant. The variants share footprint and pins, so every
# wire stays as routed. Check, at the slow corner, fails when a path has lost
# its setup slack.
set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)
set step   $::env(ECO_STEP)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit has one extraction model, which serves both corners.
if {![file exists $::env(ECO_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
}
read_spef $::env(ECO_SPEF)

# ------------------------------------------------------------------------------
# Setup check at the slow corner
# ------------------------------------------------------------------------------

# Slack in ps (the STA's own unit is the second)
proc worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

if {$step eq "check"} {
  set slack [worst max]
  utl::info FLW 890 [format "%s, slow corner: worst setup %.1f ps" $mode $slack]
  if {$slack < 0.0} {
    utl::error FLW 891 "setup misses after the threshold swaps"
  }
  exit
}

# ------------------------------------------------------------------------------
# Setup guard at the slow corner
# ------------------------------------------------------------------------------

set guard [expr {double($::env(ECO_SETUP_GUARD))}]

if {$step eq "guard"} {
  set stream [open $::env(ECO_GUARD_FILE) a]
  set count 0
  foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $guard} {
      puts $stream [get_full_name [get_cells -of_objects $pin]]
      incr count
    }
  }
  close $stream
  utl::info FLW 895 [format "%s, slow corner: %d output pins under %.0f ps of setup slack" $mode $count $guard]
  exit
}

set guarded [dict create]
set stream [open $::env(ECO_GUARD_FILE) r]
foreach name [split [read $stream] "\n"] {
  if {$name ne ""} {
    dict set guarded $name 1
  }
}
close $stream

# ------------------------------------------------------------------------------
# Swap candidates
# ------------------------------------------------------------------------------

set margin [expr {double($::env(ECO_HOLD_MARGIN))}]
set barred [concat $::env(DONT_USE_CELLS) {DFF* SDF* ICG* DHL* DLL* ASYNC* fakeram* TAP* FILL* DECAP*}]

proc slower_master {master} {
  foreach pattern $::barred {
    if {[string match $pattern $master]} {
      return ""
    }
  }
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$name] ne ""} {
        return $name
      }
    }
  }
  return ""
}

# The start register's slower threshold variant, for a path whose other
# cells have none: in P20 two scan links out of port registers, already
# made of BUFx2_ASAP7_75t_R hold buffers, missed hold by 1.3 and 4.0 ps
# after the clock stage moved those registers 40 ps earlier. The variants
# share footprint, pins and function.
proc slower_register {cell} {
  set master [get_property $cell ref_name]
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    return ""
  }
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$name] ne ""} {
        return $name
      }
    }
  }
  return ""
}

# Cells between a path's start and end register, from the start, since the
# cells next to a macro's address and data pins are shared with the core's
# own paths.
proc path_cells {path} {
  set cells {}
  set start [get_cells -of_objects [get_property $path startpoint]]
  set end   [get_cells -of_objects [get_property $path endpoint]]
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    set name [get_full_name $cell]
    if {$name ne [get_full_name $start] && $name ne [get_full_name $end] && $name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

utl::info FLW 892 [format "%s, fast corner: worst hold %.2f ps before" $mode [worst min]]

# Eight passes: with four, P17's first try still had paths under the 12 ps
# aim on the enable of u_table_ram[3], which took a swap in every pass.
set swapped 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    break
  }
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set done 0
    foreach name [path_cells $path] {
      set cell   [get_cells $name]
      set master [get_property $cell ref_name]
      set slower [slower_master $master]
      if {$slower eq "" || [dict exists $guarded $name]} {
        continue
      }
      replace_cell $cell $slower
      incr swapped
      set done 1
      utl::info FLW 893 [format "%s %s -> %s for %s" $name $master $slower [get_full_name $endpoint]]
      break
    }
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {!$done && $start ne ""} {
      set name   [get_full_name $start]
      set master [get_property $start ref_name]
      set slower [slower_register $start]
      if {$slower ne "" && ![dict exists $guarded $name]} {
        replace_cell $start $slower
        incr swapped
        utl::info FLW 897 [format "start register %s %s -> %s for %s" $name $master $slower [get_full_name $endpoint]]
      }
    }
  }
  utl::info FLW 896 [format "%s, fast corner: worst hold %.2f ps after pass %d" $mode [worst min] $pass]
}

utl::info FLW 894 [format "%s, fast corner: %d swaps, worst hold %.2f ps after" \
  $mode $swapped [worst min]]
write_db $::env(ECO_ODB)
