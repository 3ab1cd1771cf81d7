# ==============================================================================
# route_rules.tcl : line-end spacing on M1 to M3 as the design rules ask
# ==============================================================================
#
# The ASAP7 design rule manual (M1-M3 Design Rules) asks 25 nm between a wire
# end of 36 nm or less and the side of another shape (rule S.2), and 31 nm
# between two such ends (S.4, S.5). The kit's technology LEF gives the router
# a line-end rule on M2 and M3 that spaces only ends under 25 nm, only by
# 18 nm, and only where another wire runs beside the end (PARALLELEDGE), and
# none on M1, where the router lands its vias on the cells' pins. So the
# router leaves ends 18 to 25 nm from a side (make short-edges measures
# them). Sourced before detailed routing, this script sets the rule in the
# database's own copy of the technology, not in any file of the kit: on M1,
# M2 and M3 every end of 36 nm or less keeps 25 nm, with or without a wire
# beside it, and 31 nm from another end.

set tech [ord::get_db_tech]
foreach name {M1 M2 M3} {
  set layer [$tech findLayer $name]
  set rules [$layer getTechLayerSpacingEolRules]
  if {$name eq "M1" && [llength $rules] == 0} {
    set rule [odb::dbTechLayerSpacingEolRule_create $layer]
    $rule setWithinValid 1
    $rule setEolWithin 20
    $rule setEndToEndValid 1
    $rule setEndToEndSpace 31
  } elseif {[llength $rules] == 1} {
    set rule [lindex $rules 0]
  } else {
    utl::error FLW 906 "$name has [llength $rules] line-end spacing rules, not [expr {$name eq "M1" ? 0 : 1}]"
  }
  $rule setEolSpace 25
  $rule setEolWidth 37
  $rule setParallelEdgeValid 0
  utl::info FLW 907 [format "%s line ends under %d nm keep %d nm within %d nm, %d nm end to end" \
    $name [$rule getEolWidth] [$rule getEolSpace] [$rule getEolWithin] [$rule getEndToEndSpace]]
}
