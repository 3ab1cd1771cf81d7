# ==============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

# M7 straps are single tracks, the two supplies on the two block tracks of
# each group of three, so the third track stays free for the SoC. pdngen
# counts the offset from the core edge to the first strap's centre line.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core_left   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_pitch    0.064
set m7_origin   0.016
set m7_track    [expr {int(ceil(($core_left - $m7_origin) / $m7_pitch / 3.0)) * 3 + 1}]
set m7_offset   [expr {$m7_origin + $m7_track * $m7_pitch - $core_left}]

add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 5.376 -offset $m7_offset

add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.000 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 10.800 -offset 2.000

# The deck wants more room between V6 cuts and between V8 cuts than pdngen
# gives by default. The kit's M8_M7 via rule asks no M7 enclosure, so at the
# default pitch of 0.078 um 21 V7 cuts fill the 1.6 um of an M8 strap and the
# last cut lies 4 nm inside the end of an M7 strap that stops there; at
# 0.080 um 20 cuts leave 24 nm at each end, over the 11 nm that the design
# rules ask of M7 around V7.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro, joined by M5 straps up
# to the core M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
