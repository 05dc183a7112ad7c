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
# so before routing each rail via takes a copy whose M2 reaches 15 nm past
# them at both ends, and such pairs fall under the 27 nm rule for one cut
# with an end cap. The longer pad is part of the via: as a separate M2 wire
# its ends were read with an extension of half its width, which put 414 of
# the router's end-of-line keep-out markers on the signal wires beside them.
set block [ord::get_db_block]
set end_cap [ord::microns_to_dbu 0.015]
set capped [dict create]
set replaced 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set rail_vias {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] != "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] == "M1"} {
        lappend rail_vias $sbox
      }
    }
    foreach sbox $rail_vias {
      set via [$sbox getBlockVia]
      if {![dict exists $capped [$via getName]]} {
        set cuts {}
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] == "V1"} {
            lappend cuts [$box xMin] [$box xMax]
          }
        }
        if {![llength $cuts]} {
          error "rail stack via [$via getName] has no V1 cut"
        }
        set copy [odb::dbVia_create $block "[$via getName]_cap"]
        set pads 0
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getName] == "M2"} {
            odb::dbBox_create $copy $layer [expr {[tcl::mathfunc::min {*}$cuts] - $end_cap}] [$box yMin] \
              [expr {[tcl::mathfunc::max {*}$cuts] + $end_cap}] [$box yMax]
            incr pads
          } else {
            odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
        if {$pads != 1} {
          error "rail stack via [$via getName] has $pads M2 pads"
        }
        dict set capped [$via getName] $copy
      }
      lassign [$sbox getViaXY] x y
      odb::dbSBox_create $swire [dict get $capped [$via getName]] $x $y [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr replaced
    }
  }
}
if {$replaced == 0} {
  error "no rail via of the grid was found"
}
puts "M2 end caps: $replaced rail vias replaced by [dict size $capped] copies whose M2 reaches 15 nm past the last V1 cut"

# CHECKS
# The flow builds the grid after the grid script, so it is checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
