# ==============================================================================
# eco_setup.tcl : setup fixes on the routed layout by threshold swaps
# ==============================================================================

# The clock stage moves registers on port paths earlier, toward the mean
# arrival, and the paths into them lose what the late clock gave them. This
# stage takes it back without touching a wire. One mode and one corner a
# session, as ECO_MODE and ECO_CORNER select, and ECO_STEP one of two steps.
# Guard, at the fast corner, lists the cells on paths with less hold slack
# than ECO_HOLD_GUARD. Speed, at the slow corner, swaps the slowest other cell
# of each path under ECO_SETUP_AIM of setup slack for its faster threshold
# variant, which keeps footprint and pins. The hold stage that follows
# guards cells under 20 ps of setup slack, so it does not undo these swaps.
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

# Slack in ps (the STA's own unit is the second)
proc worst {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

# ------------------------------------------------------------------------------
# Hold guard at the fast corner
# ------------------------------------------------------------------------------

if {$step eq "guard"} {
  set guard  [expr {double($::env(ECO_HOLD_GUARD))}]
  set stream [open $::env(ECO_GUARD_FILE) a]
  set count  0
  foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $guard} {
      puts $stream [get_full_name [get_cells -of_objects $pin]]
      incr count
    }
  }
  close $stream
  utl::info FLW 900 [format "%s, fast corner: %d output pins under %.0f ps of hold slack" $mode $count $guard]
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

set barred [concat $::env(DONT_USE_CELLS) {DFF* SDF* ICG* DHL* DLL* ASYNC* fakeram* TAP* FILL* DECAP*}]

proc faster_master {master} {
  foreach pattern $::barred {
    if {[string match $pattern $master]} {
      return ""
    }
  }
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$name] ne ""} {
        return $name
      }
    }
  }
  return ""
}

# Cells of a path with the delay from the previous point to their output,
# slowest first. Ports, the start register, the end register and clock
# buffers are left out.
proc slow_cells {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set delays [dict create]
  set last ""
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    if {$last ne "" && [get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
      set name [get_full_name [get_cells -of_objects $pin]]
      set prefix "$name/"
      if {![string equal -length [string length $prefix] $prefix $start] &&
          ![string equal -length [string length $prefix] $prefix $end]} {
        dict set delays $name [expr {$time - $last}]
      }
    }
    set last $time
  }
  return [lmap entry [lsort -real -decreasing -index 1 [lmap {name delay} $delays {list $name $delay}]] {lindex $entry 0}]
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set aim [expr {double($::env(ECO_SETUP_AIM))}]
utl::info FLW 901 [format "%s, slow corner: worst setup %.2f ps before" $mode [worst max]]

set swapped 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $aim -group_path_count 1000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count 0
  foreach path $paths {
    foreach name [slow_cells $path] {
      set cell   [get_cells $name]
      set master [get_property $cell ref_name]
      set faster [faster_master $master]
      if {$faster eq "" || [dict exists $guarded $name]} {
        continue
      }
      replace_cell $cell $faster
      incr swapped
      incr count
      utl::info FLW 902 [format "%s %s -> %s for %s" $name $master $faster \
        [get_full_name [get_property $path endpoint]]]
      break
    }
  }
  utl::info FLW 903 [format "%s, slow corner: worst setup %.2f ps after pass %d (%d paths, %d swaps)" \
    $mode [worst max] $pass [llength $paths] $count]
  if {$count == 0} {
    break
  }
}

utl::info FLW 904 [format "%s, slow corner: %d swaps, worst setup %.2f ps after" $mode $swapped [worst max]]
if {[worst max] < 0.0} {
  utl::error FLW 905 "setup misses after the threshold swaps"
}
write_db $::env(ECO_ODB)
