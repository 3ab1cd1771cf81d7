# ==============================================================================
# route_rules.tcl : line-end spacing on M2 and M3 as the design rules ask
# ==============================================================================
#
# The ASAP7 design rule manual (M1-M3 Design Rules) asks 25 nm between a wire
# end of 36 nm or less and the side of another shape (rule S.2), and 31 nm
# between two such ends (S.4, S.5). The kit's technology LEF gives the router
# a line-end rule on M2 and M3 that spaces only ends under 25 nm, only by
# 18 nm, and only where another wire runs beside the end (PARALLELEDGE), so
# the router leaves ends 18 to 25 nm from a side (make short-edges measures
# them). Sourced before detailed routing, this script tightens the rule in
# the database's own copy of the technology, not in any file of the kit:
# every end of 36 nm or less keeps 25 nm, with or without a wire beside it.
# The end-to-end spacing of 31 nm stays as the LEF gives it.

set tech [ord::get_db_tech]
foreach name {M2 M3} {
  set layer [$tech findLayer $name]
  set rules [$layer getTechLayerSpacingEolRules]
  if {[llength $rules] != 1} {
    utl::error FLW 906 "$name has [llength $rules] line-end spacing rules, not one"
  }
  set rule [lindex $rules 0]
  $rule setEolSpace 25
  $rule setEolWidth 37
  $rule setParallelEdgeValid 0
  utl::info FLW 907 [format "%s line ends under %d nm keep %d nm, %d nm end to end" \
    $name [$rule getEolWidth] [$rule getEolSpace] [$rule getEndToEndSpace]]
}
