# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE GRID
# Rails on M1 with a mesh of M8 and M9 above them, so that signals keep M2 to
# M7. The rails and the macros' M4 pins reach the M9 straps by via stacks,
# and M8 meets M9 at every crossing. The supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# M8 runs along the rails, and the generator makes no via between parallel
# layers, so a strap over a rail would cut that rail off. Each strap lies
# midway between two rails instead, narrow enough that the stacks on both
# keep their spacing. The pitch is an even number of rows and the two nets
# lie an odd number of rows apart.
set bottom_row ""
foreach row [$block getRows] {
  if {$bottom_row == "" || [lindex [$row getOrigin] 1] < [lindex [$bottom_row getOrigin] 1]} {
    set bottom_row $row
  }
}
set row_height [expr {double([[$bottom_row getSite] getHeight]) / $dbu}]
set vdd_rail [expr {[lindex [$bottom_row getOrigin] 1] / double($dbu)}]
if {[$bottom_row getOrient] == "R0"} {
  set vdd_rail [expr {$vdd_rail + $row_height}]   ;# an R0 row has VSS at its foot
}
set m8_width 0.08
set m8_pitch [expr {10 * $row_height}]
# The offset places the strap's centre line.
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -offset [expr {$vdd_rail + 0.5 * $row_height}] \
  -spacing [expr {$m8_pitch / 2 - $m8_width}]

# Every macro must be crossed by two straps of each net over its M4 supply
# pins, so the M9 pitch is half the shortest such pin less one strap, on the
# M9 track grid. The second strap halves the rail length between stacks,
# which sets most of the static drop.
set pin_lengths {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "BLOCK"} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == "M4"} {
          lappend pin_lengths [expr {double([$box getDX]) / $dbu}]
        }
      }
    }
  }
}
set m9_width 0.56
set m9_track 0.08
set m9_pitch [expr {floor(([tcl::mathfunc::min {*}$pin_lengths] - $m9_width) / (2 * $m9_track)) * $m9_track}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] \
  -spacing [expr {$m9_pitch / 2 - $m9_width}]

# Default cut arrays break the V6 and V8 spacing rules, so every stack takes
# the wider of the two cut pitches. A stack down to a rail blocks the
# vertical signal layers under its strap over the width of its pads, so it
# keeps to three columns of cuts: five left single-track gcells on M3 under
# every M9 strap, and made M5 pads 0.48 um wide, an even multiple of the M5
# width that the rules forbid.
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch 0.114 -max_columns 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
define_pdn_grid -name macros -macro -default -voltage_domains CORE -orient {R0 R180 MX MY}
# The macros' stacks keep to three columns as well: five made the same
# 0.48 um M5 pads over the macros' M4 supply pins.
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 3

