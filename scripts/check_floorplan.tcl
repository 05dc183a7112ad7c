# TARGETS
set utilization_target 0.54
set utilization_growth 0.08   ;# scan flops, taps and repair buffers after sizing
set sliver_limit 14.0
set edge_tolerance [expr {[info exists ::env(CHECK_EDGE_TOLERANCE)] ? $::env(CHECK_EDGE_TOLERANCE) : 1.0}]
set chain_limit 300
set macro_orients {R0 MY MX R180}
set signal_top M7
set supply_layers {M1 M8 M9}
set patch_limit 1.0           ;# largest side of a via-stack patch on a signal layer

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {rule message} {
  global failures
  puts "FAIL $rule: $message"
  incr failures
}
proc pass {rule message} {
  puts "PASS $rule: $message"
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Settings of the flow, as config.mk gives them
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# OUTLINE
set die [$block getDieArea]
set side [$die xMax]
set half [expr {$side / 2}]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die yMax] != $side} {
  fail outline "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] is no square at the origin"
} else {
  pass outline "die side [um $side] um, notch from [um $half] um"
}

proc overlaps_notch {box} {
  global half side
  expr {[$box xMax] > $half && [$box yMax] > $half && [$box xMin] < $side && [$box yMin] < $side}
}
proc covers_notch {box} {
  global half side
  expr {[$box xMin] <= $half && [$box yMin] <= $half && [$box xMax] >= $side && [$box yMax] >= $side}
}

# NOTCH
set covered 0
foreach blockage [$block getBlockages] {
  if {[covers_notch [$blockage getBBox]] && ![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set covered 1
  }
}
if {$covered} {
  pass notch "a hard placement blockage covers the notch"
} else {
  fail notch "no hard placement blockage covers the notch"
}

# On the coefficient pins' layers the obstruction may start up to the wide
# spacing (72 nm) inside the notch, so that pins can end on its edges.
set pin_layers {M4 M5 M6 M7}
set wide_spacing [ord::microns_to_dbu 0.072]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  set inset [expr {[lsearch -exact $pin_layers $layer] >= 0 ? $wide_spacing : 0}]
  if {[$box xMin] <= $half + $inset && [$box yMin] <= $half + $inset && [$box xMax] >= $side && [$box yMax] >= $side} {
    lappend blocked $layer
  }
}
set open {}
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING" && [regexp {^M[1-9]$} [$layer getName]] \
        && [lsearch -exact $blocked [$layer getName]] < 0} {
    lappend open [$layer getName]
  }
}
if {[llength $open]} {
  fail notch "no routing blockage over the notch on $open"
} else {
  pass notch "routing blockages over the notch on M1 to M9"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps_notch [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps_notch [$row getBBox]]} {
    lappend intruders "row [$row getName]"
  }
}
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps_notch $box]} {
        incr wires
      }
    }
  }
}
# Signal wires are not open to the script's database interface shape by
# shape, so they are read from the DEF's NETS section: every routing point
# and via, with '*' for a coordinate repeated from the point before, and the
# layer of every wire. A Manhattan segment between two points outside the
# notch, a quadrant at the die's corner, cannot cross it, so the points
# suffice. Returns the points in the notch and a dict of layers to wires.
proc read_net_wires {def_file} {
  global half
  set count 0
  set layers [dict create]
  set px 0
  set py 0
  set stream [open $def_file]
  set in_nets 0
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    foreach {all layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
      dict incr layers $layer
    }
    foreach {all x y} [regexp -all -inline {\(\s*([-0-9*]+)\s+([-0-9*]+)(?:\s+[-0-9]+)?\s*\)} $line] {
      if {$x ne "*"} { set px $x }
      if {$y ne "*"} { set py $y }
      if {$px > $half && $py > $half} {
        incr count
      }
    }
  }
  close $stream
  return [list $count $layers]
}
lassign [read_net_wires $::env(CHECK_DEF)] notch_points net_layers
incr wires $notch_points
if {[llength $intruders] || $wires} {
  fail notch "[llength $intruders] cells or rows and $wires wire or strap shapes in the notch: [lrange $intruders 0 4]"
} else {
  pass notch "no cell, row, wire or strap in the notch"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match CORE_WELLTAP [$master getType]] \
              && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {0.75 * [um $side] * [um $side]}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
set low [expr {$utilization_target - 0.04}]
set high [expr {$utilization_target + $utilization_growth}]
set figures [format "%.3f (cells %.0f um2, macros %.0f um2, L %.0f um2)" $utilization $cell_area $macro_area $l_area]
if {$utilization < $low || $utilization > $high} {
  fail utilization "$figures is outside [format %.2f $low] to [format %.2f $high]"
} else {
  pass utilization $figures
}

# MACROS
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend macros $inst
  }
}

set turned {}
foreach macro $macros {
  if {[lsearch -exact $macro_orients [$macro getOrient]] < 0} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
}
if {[llength $turned]} {
  fail orientation "[llength $turned] macros not in $macro_orients: $turned"
} else {
  pass orientation "[llength $macros] macros in $macro_orients"
}

# Halos: no standard cell within a macro's outline grown by the row halo.
set halos {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend halos [list [$macro getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set crowded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  set cx1 [$cell xMin]; set cy1 [$cell yMin]; set cx2 [$cell xMax]; set cy2 [$cell yMax]
  foreach halo $halos {
    lassign $halo name x1 y1 x2 y2
    if {$cx2 > $x1 && $cx1 < $x2 && $cy2 > $y1 && $cy1 < $y2} {
      lappend crowded "[$inst getName] by $name"
    }
  }
}
if {[llength $crowded]} {
  fail halo "[llength $crowded] cells inside a macro halo: [lrange $crowded 0 2]"
} else {
  pass halo "no cell within [um $halo_x] um of a macro"
}

# Hold zones: a soft blockage beside each macro's pin edge.
set bare {}
foreach macro $macros {
  set box [$macro getBBox]
  set pins_west 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] == "SIGNAL"} {
      set pins_west [expr {[[$iterm getBBox] xMin] == [$box xMin]}]
      break
    }
  }
  set found 0
  foreach blockage [$block getBlockages] {
    set zone [$blockage getBBox]
    if {![$blockage isSoft] || [$zone yMin] != [$box yMin] || [$zone yMax] != [$box yMax]} {
      continue
    }
    if {($pins_west && [$zone xMax] == [$box xMin] - $halo_x) || \
        (!$pins_west && [$zone xMin] == [$box xMax] + $halo_x)} {
      set found 1
    }
  }
  if {!$found} {
    lappend bare [$macro getName]
  }
}
if {[llength $bare]} {
  fail halo "[llength $bare] macros without a hold zone on their pin edge: [lrange $bare 0 2]"
} else {
  pass halo "every macro has a hold zone on its pin edge"
}

# Slivers: a row piece under the limit gets no tap.
set slivers {}
foreach row [$block getRows] {
  set width [um [[$row getBBox] dx]]
  if {$width < $sliver_limit} {
    lappend slivers "[$row getName] ([format %.2f $width] um)"
  }
}
if {[llength $slivers]} {
  fail slivers "[llength $slivers] row pieces under $sliver_limit um: [lrange $slivers 0 2]"
} else {
  pass slivers "no row piece under $sliver_limit um"
}

# PINS
set edge_tol [expr {round($edge_tolerance * $dbu)}]
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}
proc interface {name} {
  switch -glob -- $name {
    res_* - dec_* { return west }
    lvl_* { return south }
    coef_* { return notch }
    ring_* - clk - rst_n - scan_* { return north }
  }
  return ""
}
proc on_edge {box edge} {
  global half side edge_tol
  set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
  switch $edge {
    west { expr {$x1 == 0 && $y2 <= $half} }
    south { expr {$y1 == 0 && $x2 <= $half} }
    north { expr {$y2 == $side && $x2 <= $half} }
    notch {
      expr {($x2 <= $half && $x2 >= $half - $edge_tol && $y1 >= $half) || \
            ($y2 <= $half && $y2 >= $half - $edge_tol && $x1 >= $half)}
    }
  }
}

set misplaced {}
set clock_x -1
set north_x -1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net != "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [interface $name]
  set box [pin_box $bterm]
  if {$box == ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {$edge == "" || ![on_edge $box $edge]} {
    lappend misplaced "$name off its $edge edge ([um [$box xMin]] [um [$box yMin]])"
    continue
  }
  if {$edge == "north"} {
    if {$name == "clk"} {
      set clock_x [$box xMin]
    } else {
      set north_x [expr {max($north_x, [$box xMin])}]
    }
  }
}
if {$clock_x < $north_x} {
  lappend misplaced "clk west of another north pin"
}
if {[llength $misplaced]} {
  foreach item [lrange $misplaced 0 9] {
    puts "FAIL pins: $item"
  }
  fail pins "[llength $misplaced] pins off their edges"
} else {
  pass pins "every interface on its edge, clk at the east end of the north edge"
}

# ROUTING LAYERS
set layer_order [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING"} {
    dict set layer_order [$layer getName] [$layer getRoutingLevel]
  }
}
set top_level [dict get $layer_order $signal_top]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
if {$max_layer != $signal_top || [dict get $layer_order $min_layer] > $top_level} {
  fail layers "signal layers $min_layer to $max_layer in the settings, not within M1 to $signal_top"
} else {
  pass layers "signal layers $min_layer to $max_layer in the settings"
}

set high_signals 0
set stray_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {[lsearch -exact $supply_layers $layer] < 0 && \
              max([um [$box getDX]], [um [$box getDY]]) > $patch_limit} {
          lappend stray_supply "[$net getName] $layer"
        }
      }
    }
    continue
  }
}
dict for {name count} $net_layers {
  set layer [$tech findLayer $name]
  if {$layer == "NULL"} {
    fail layers "the DEF's nets name a layer $name that the technology lacks"
  } elseif {[$layer getRoutingLevel] > $top_level} {
    incr high_signals $count
  }
}
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {$box != "" && [[$bterm getNet] getSigType] ni {POWER GROUND} && \
        [[$box getTechLayer] getRoutingLevel] > $top_level} {
    incr high_signals
  }
}
if {$high_signals} {
  fail layers "$high_signals signal shapes above $signal_top"
} else {
  pass layers "no signal shape above $signal_top"
}
if {[llength $stray_supply]} {
  fail layers "[llength $stray_supply] supply straps off $supply_layers: [lrange [lsort -unique $stray_supply] 0 4]"
} else {
  pass layers "supply straps on $supply_layers only"
}

set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
if {$supply_pins != "M9"} {
  fail layers "supply pins on {$supply_pins}, not on the M9 straps"
} else {
  pass layers "supply pins on the M9 straps"
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through the SI pins of its flops to
# scan_out[i], at most chain_limit flops long and in one clock domain.
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend loads {*}[loads_through_buffers [$out getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm != "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return none
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {$iterm == "NULL"} {
      set iterm [$gate findITerm A]
    }
  }
  return none
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] != "NULL"} {
    incr scan_flops
  }
}
set chains 0
set chain_faults {}
set chained 0
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] != "NULL"} {incr index} {
  set flops {}
  set domains {}
  set net [$port getNet]
  set ends ""
  while {$net != "NULL" && [llength $flops] <= $scan_flops} {
    set next ""
    set ends ""
    foreach load [loads_through_buffers $net] {
      if {[$load getName] == "SI" || [string match *SI [$load getName]]} {
        if {[catch {$load getInst} next]} {
          set next ""
        }
      } elseif {[catch {$load getInst} gate] == 0} {
        set out [output_net $gate]
        if {$out != "NULL"} {
          foreach end [loads_through_buffers $out] {
            if {[catch {$end getInst}] && [string match scan_out* [$end getName]]} {
              set ends [$end getName]
            }
          }
        }
      } elseif {[string match scan_out* [$load getName]]} {
        set ends [$load getName]
      }
    }
    if {$next == ""} {
      break
    }
    lappend flops $next
    lappend domains [clock_root $next]
    set net [output_net $next]
  }
  if {![llength $flops]} {
    continue
  }
  incr chains
  incr chained [llength $flops]
  set domains [lsort -unique $domains]
  if {[llength $flops] > $chain_limit} {
    lappend chain_faults "chain $index has [llength $flops] flops"
  }
  if {[llength $domains] != 1} {
    lappend chain_faults "chain $index spans clocks $domains"
  }
  if {$ends != "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at '$ends'"
  }
}
if {$chains == 0 && $scan_flops == 0} {
  puts "NOTE scan: no scan flops, chains not checked"
} elseif {$chains == 0} {
  fail scan "$scan_flops scan flops but no chain from scan_in"
} elseif {[llength $chain_faults]} {
  fail scan "[llength $chain_faults] faults: [lrange $chain_faults 0 4]"
} else {
  pass scan "$chains chains, $chained of $scan_flops scan flops, at most $chain_limit each, one clock each"
}

# VERDICT
if {$failures} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules pass"
