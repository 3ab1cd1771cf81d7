# ==============================================================================
# clock_report.tcl : insertion delay and skew by register group
# ==============================================================================

# One corner a session, as CLOCK_CORNER (slow or fast) selects, so that no
# latency mixes the corners.
set corner $::env(CLOCK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Registers at the far end of every path from or to the ports
proc path_registers {side patterns} {
  set pins {}
  foreach path [find_timing_paths -$side [get_ports $patterns] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {$side eq "from"} {
      set cell [get_cells -of_objects [get_property $path endpoint]]
    } else {
      set cell [get_cells -of_objects [get_property $path startpoint]]
    }
    dict set pins [get_full_name $cell] $cell
  }
  return [register_clock_pins [dict values $pins]]
}

proc from_ports {patterns} {
  return [path_registers from $patterns]
}

proc to_ports {patterns} {
  return [path_registers to $patterns]
}

set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $cell]} {
    dict lappend groups "SRAM clock pins" $pin
  } else {
    dict lappend groups "[get_name $clocks] registers" $pin
  }
}
dict set groups "bitstream input registers" [from_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
dict set groups "bitstream ready register"  [to_ports   {s_axis_tready}]
dict set groups "pixel output registers"    [to_ports   {m_axis_t*}]
dict set groups "pixel ready registers"     [from_ports {m_axis_tready}]
dict set groups "AHB input registers"       [from_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
dict set groups "AHB output registers"      [to_ports   {hreadyout hrdata* hresp irq}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "Clock arrival at the active edge, $corner corner, parasitics $parasitics"
puts [format "%-28s %6s %9s %9s %9s %9s" group pins min mean max spread]
set failed 0
dict for {name pins} $groups {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
      continue
    }
    lappend times $time
  }
  if {[llength $times] == 0} {
    puts [format "%-28s %6d  no arrival found" $name [llength $pins]]
    incr failed
    continue
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f" $name [llength $times] $low $mean $high [expr {$high - $low}]]
}
puts "Times in ps, latest rising arrival with the SDC's derates."
if {$failed} {
  utl::error FLW 871 "$failed register groups without a clock arrival"
}
