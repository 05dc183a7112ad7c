# Supply pins are the M9 straps alone. The generator also pins the rails and
# M8 straps where they meet the die edge, so the pins are made anew from
# their M9 shapes.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] == "M9"} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $shapes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus FIRM
  }
}

# M2 END CAPS
# A V1 cut whose M2 reaches no more than 5 nm past it must keep 30 nm from
# every other such cut, corner to corner, and the router does not know that
# rule: a signal via on the next M2 track, beside the last cut of a rail's
# stack, stood 29 nm off. The stack's M2 pad ends 5 nm past its last cuts,
# so before routing it is lengthened to 15 nm past them at both ends, and
# such pairs fall under the 27 nm rule for one cut with an end cap.
set block [ord::get_db_block]
set m2 [[[ord::get_db] getTech] findLayer M2]
set end_cap [ord::microns_to_dbu 0.015]
set lengthened 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set pads {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via == "NULL" || [[$via getBottomLayer] getName] != "M1"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set cuts {}
      set pad {}
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] == "NULL"} {
          continue
        }
        switch [[$box getTechLayer] getName] {
          V1 {lappend cuts [$box xMin] [$box xMax]}
          M2 {set pad [list [$box yMin] [$box yMax]]}
        }
      }
      if {![llength $cuts] || ![llength $pad]} {
        error "rail stack via [$via getName] has no V1 cut or no M2 pad"
      }
      lappend pads [list [expr {$x + [tcl::mathfunc::min {*}$cuts] - $end_cap}] [expr {$y + [lindex $pad 0]}] \
        [expr {$x + [tcl::mathfunc::max {*}$cuts] + $end_cap}] [expr {$y + [lindex $pad 1]}]]
    }
    foreach pad $pads {
      odb::dbSBox_create $swire $m2 {*}$pad "NONE"
      incr lengthened
    }
  }
}
if {$lengthened == 0} {
  error "no M2 pad of a rail's via stack was found"
}
puts "M2 end caps: $lengthened rail stack pads lengthened to 15 nm past their last V1 cuts"

# CHECKS
# The flow builds the grid after the grid script, so it is checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
