# The flow sources this inside a procedure; the procedures below share these.
global macros site hold_buffer_area

set block [ord::get_db_block]
set side [ord::dbu_to_microns [[$block getDieArea] xMax]]
set half [expr {$side / 2.0}]
set site [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set halo $::env(MACRO_ROWS_HALO_X)

# MACROS BY PATH
# Names are matched with the separators of the netlist taken out, so that a
# flat and a hierarchical netlist give the same paths.
set macros [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "BLOCK"} {
    dict set macros [string map {\\ {} / .} [$inst getName]] $inst
  } else {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * \
      [ord::dbu_to_microns [$master getHeight]]}]
  }
}

proc macro {path} {
  if {![dict exists $::macros $path]} {
    error "no macro at $path"
  }
  return [dict get $::macros $path]
}

proc size_of {path} {
  set master [[macro $path] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

lassign [size_of u_xbar_a.u_bank0.u_macro] bank_width bank_height
set tables [lsearch -all -inline -glob [dict keys $macros] {gen_lane\[*\].u_lane.u_scan.u_macro}]
if {![llength $tables]} {
  error "no lane scan table among the macros"
}
lassign [size_of [lindex $tables 0]] table_width

# HOLD ROOM
# Each macro input needs about five hold buffers next to its pin. A zone on
# the pin side takes them at half density, so its width follows from the
# number of inputs over the height of the pin edge.
set hold_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set hold_buffer_area [expr {[ord::dbu_to_microns [$hold_buffer getWidth]] * \
  [ord::dbu_to_microns [$hold_buffer getHeight]]}]

proc hold_zone_width {path} {
  set master [[macro $path] getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT"} {
      incr inputs
    }
  }
  set height [ord::dbu_to_microns [$master getHeight]]
  return [snap_up [expr {2 * 5 * $inputs * $::hold_buffer_area / $height}] $::site]
}

set bank_zone [hold_zone_width u_xbar_a.u_bank0.u_macro]

# CHANNEL
# The crossbar is the logic between band A's banks and the registers on
# either side: the cones behind the bank inputs and ahead of their outputs.
# It stands between the facing banks at the utilization of the L. The tap
# step drops a row piece under 14 um between its end caps, so that, with the
# halos, the end caps and a site of snapping at each end, is the least width.
proc cone_area {iterms} {
  set area 0.0
  set seen [dict create]
  set work $iterms
  while {[llength $work]} {
    set work [lassign $work iterm]
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] == [$iterm isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master getType] == "BLOCK" || [$master isSequential] || [dict exists $seen inst:[$inst getName]]} {
        continue
      }
      dict set seen inst:[$inst getName] 1
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      foreach next [$inst getITerms] {
        if {[$next getSigType] == "SIGNAL" && [$next isOutputSignal] == [$iterm isOutputSignal]} {
          lappend work $next
        }
      }
    }
  }
  return $area
}

set bank_pins {}
foreach bank {0 1 2 3} {
  foreach iterm [[macro u_xbar_a.u_bank$bank.u_macro] getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} {
      lappend bank_pins $iterm
    }
  }
}
set crossbar_area [cone_area $bank_pins]

set l_area [expr {0.75 * $side * $side}]
set macro_area 0.0
dict for {path inst} $macros {
  lassign [size_of $path] width height
  set macro_area [expr {$macro_area + $width * $height}]
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
set crossbar_width [expr {$crossbar_area / (2 * $bank_height * $utilization)}]
set end_cap [ord::dbu_to_microns [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]]
set least_row [expr {14 + 2 * ($halo + $end_cap + $site)}]
set channel [snap_up [expr {max(2 * ($halo + $bank_zone) + $crossbar_width, $least_row)}] $site]
# A configuration may widen it for the routes that leave it (BANK_CHANNEL_EXTRA_UM in flow/CONFIG.mk).
if {[info exists ::env(BANK_CHANNEL_EXTRA_UM)]} {
  set channel [snap_up [expr {$channel + $::env(BANK_CHANNEL_EXTRA_UM)}] $site]
}
puts [format "Macros: utilization %.3f, crossbar %.0f um2, channel %.2f um, bank hold zone %.2f um" \
  $utilization $crossbar_area $channel $bank_zone]

# The leg lanes need a datapath column beside their band that is no sliver.
set lane_column [expr {$half - 2 * $bank_width - $channel - $table_width}]
if {$lane_column < $least_row} {
  error "lane column of $lane_column um beside the bank bands is under $least_row um"
}
if {2 * $bank_height > $half} {
  error "a bank band of [expr {2 * $bank_height}] um does not fit the leg of $half um"
}

# LANES
# Lanes are found by their macros. Each lane belongs to the rate copy whose
# banks reach the most of its registers, and that decides its square: the
# first lane of copy A goes to the west leg and the last of copy B to the
# south leg, both beside their bands, and any other lane to the corner square
# at its band's open end.
set lanes {}
dict for {path inst} $macros {
  if {[regexp {^gen_lane\[(\d+)\]\.} $path -> lane]} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer -unique $lanes]

# Cones are followed from each copy's bank pins through logic and through
# the copy's own registers, and every lane register met counts for its lane.
proc lane_registers {copy} {
  set counts [dict create]
  set seen [dict create]
  set work {}
  foreach bank {0 1 2 3} {
    foreach iterm [[macro u_xbar_$copy.u_bank$bank.u_macro] getITerms] {
      if {[$iterm getSigType] == "SIGNAL" && ![string match -nocase *clk* [[$iterm getMTerm] getName]]} {
        lappend work $iterm
      }
    }
  }
  while {[llength $work]} {
    set work [lassign $work iterm]
    set backward [expr {![$iterm isOutputSignal]}]
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] != $backward} {
        continue
      }
      set inst [$other getInst]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set master [$inst getMaster]
      set name [string map {\\ {}} [$inst getName]]
      if {[$master getType] == "BLOCK"} {
        continue
      }
      if {[$master isSequential]} {
        if {[regexp {^gen_lane\[(\d+)\]} $name -> lane]} {
          dict incr counts $lane
          continue
        }
        if {![string match u_xbar_$copy.* $name]} {
          continue
        }
      }
      foreach next [$inst getITerms] {
        if {[$next getSigType] == "SIGNAL" && [$next isOutputSignal] != $backward \
              && ![string match -nocase *clk* [[$next getMTerm] getName]]} {
          lappend work $next
        }
      }
    }
  }
  return $counts
}
set reached [dict create a [lane_registers a] b [lane_registers b]]

set served [dict create a {} b {}]
foreach lane $lanes {
  set to_a [expr {[dict exists $reached a $lane] ? [dict get $reached a $lane] : 0}]
  set to_b [expr {[dict exists $reached b $lane] ? [dict get $reached b $lane] : 0}]
  if {$to_a == 0 && $to_b == 0} {
    error "no register of lane $lane meets a rate bank"
  }
  dict lappend served [expr {$to_a >= $to_b ? "a" : "b"}] $lane
  puts "Macros: lane $lane has $to_a registers on copy A's banks and $to_b on copy B's"
}
set lanes_a [dict get $served a]
set lanes_b [dict get $served b]
if {![llength $lanes_a] || ![llength $lanes_b] || [llength $lanes_a] > 2 || [llength $lanes_b] > 2} {
  error "copy A serves lanes {$lanes_a} and copy B {$lanes_b}: the L takes one or two lanes a copy"
}

# PLACEMENT
# Column one of a band is mirrored so that both columns face the channel.
# Lane macros all face west, toward their own datapath.
# The router reaches a macro pin only on a track of its layer, so each macro
# moves by less than one M4 pitch until its pins lie on the M4 tracks, away
# from the macro it stacks on (lanes hang down, bands stand up), or the other
# way where that would overlap a neighbour.
proc track_offset {inst} {
  lassign [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {($step - ($center - $origin) % $step) % $step}]
  }
  return 0
}

proc put {path x y orient {toward up}} {
  set inst [macro $path]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact -allow_overlap
  set up [track_offset $inst]
  set step [lindex [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
  set offsets [expr {$up ? [list $up [expr {$up - $step}]] : 0}]
  if {$toward eq "down"} {
    set offsets [lreverse $offsets]
  }
  foreach offset $offsets {
    $inst setPlacementStatus PLACED
    set location [list $x [expr {$y + [ord::dbu_to_microns $offset]}]]
    if {![catch {place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact}]} {
      break
    }
  }
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    error "no place on the M4 tracks for $path near $x $y"
  }
  $inst setPlacementStatus FIRM
}

# A lane's macros stack downward from y_top, each one two M4 pitches below
# the last as placed (tracks included), as stacked banks do; top_gap keeps
# the first one as far from a macro above it.
proc put_lane {lane x align y_top {top_gap 0} {orient R0}} {
  set gap [expr {2 * [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]}]
  set y [expr {$y_top - $top_gap}]
  foreach part {u_transpose u_coefbuf u_scan} {
    set path gen_lane\[$lane\].u_lane.$part.u_macro
    lassign [size_of $path] width height
    set y [expr {$y - $height}]
    if {$align == "right"} {
      put $path [expr {$x - $width}] $y $orient down
    } else {
      put $path $x $y $orient down
    }
    set y [expr {[ord::dbu_to_microns [lindex [[macro $path] getLocation] 1]] - $gap}]
  }
}

# Stacked banks stand two M4 pitches apart, as the router's access to a pin
# at one bank's seam broke the M4 spacing to the other bank when they abutted.
# Stacked lane macros, 32 nm apart, broke it in the same way.
set bank_gap [expr {2 * [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]}]

# Band A in the west leg, against the west edge, its channel open to the
# corner square.
set band_a_x1 [expr {$bank_width + $channel}]
put u_xbar_a.u_bank0.u_macro 0 $half MY
put u_xbar_a.u_bank1.u_macro $band_a_x1 $half R0
put u_xbar_a.u_bank2.u_macro 0 [expr {$half + $bank_height + $bank_gap}] MY
put u_xbar_a.u_bank3.u_macro $band_a_x1 [expr {$half + $bank_height + $bank_gap}] R0

# Band B in the south leg, on the south edge, beside the corner square.
set band_b_x1 [expr {$half + $bank_width + $channel}]
put u_xbar_b.u_bank0.u_macro $half 0 MY
put u_xbar_b.u_bank1.u_macro $band_b_x1 0 R0
put u_xbar_b.u_bank2.u_macro $half [expr {$bank_height + $bank_gap}] MY
put u_xbar_b.u_bank3.u_macro $band_b_x1 [expr {$bank_height + $bank_gap}] R0

# West leg: against the notch's west edge, level with the top of band A.
put_lane [lindex $lanes_a 0] $half right [expr {$half + 2 * $bank_height}]

# South leg: in the corner of the east edge and the notch's south edge.
put_lane [lindex $lanes_b end] $side right $half

# SQUARE BUDGETS
# Each lane's logic is estimated from the cell area by its share of the
# registers. The corner square takes the shared logic and the lanes placed
# there, each leg its own lane, over the room that their macros leave.
set registers [dict create]
set all_registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  incr all_registers
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict incr registers $lane
  }
}
proc lane_area {lane} {
  expr {$::cell_area * [dict get $::registers $lane] / $::all_registers}
}
proc macro_area_of {lanes} {
  set area 0.0
  foreach lane $lanes {
    foreach part {u_transpose u_coefbuf u_scan} {
      lassign [size_of gen_lane\[$lane\].u_lane.$part.u_macro] width height
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}
set square [expr {$half * $half}]
set band_area [expr {4 * $bank_width * $bank_height}]
set corner_lanes [concat [lrange $lanes_a 1 end] [lrange $lanes_b 0 end-1]]
set shared [expr {$cell_area - [tcl::mathop::+ {*}[lmap lane $lanes {lane_area $lane}]]}]
set west_room [expr {$square - $band_area - [macro_area_of [lindex $lanes_a 0]]}]
set south_room [expr {$square - $band_area - [macro_area_of [lindex $lanes_b end]]}]
set corner_room [expr {$square - [macro_area_of $corner_lanes]}]
set west_load [expr {[lane_area [lindex $lanes_a 0]] / $west_room}]
set south_load [expr {[lane_area [lindex $lanes_b end]] / $south_room}]
set corner_load [expr {($shared + [tcl::mathop::+ 0.0 {*}[lmap lane $corner_lanes {lane_area $lane}]]) / $corner_room}]
puts [format "Macros: square budgets west leg %.2f, corner %.2f, south leg %.2f (lanes %s in the corner)" \
  $west_load $corner_load $south_load $corner_lanes]

# Corner square: a lane of copy A hangs from band A's second column, pins
# toward the channel's mouth, and one of copy B leans on band B's first column.
# Where the corner would carry a quarter more than the legs, the lane of copy
# A straddles the boundary with the west leg instead: its stack stands east
# of band A, centred on the boundary, pins east toward the open leg, a
# halo and 2 um clear of the band's own halo.
set straddle [expr {[llength $lanes_a] == 2 && $corner_load > 1.25 * max($west_load, $south_load)}]
if {$straddle} {
  set lane [lindex $lanes_a 1]
  set stack 0.0
  foreach part {u_transpose u_coefbuf u_scan} {
    lassign [size_of gen_lane\[$lane\].u_lane.$part.u_macro] width height
    set stack [expr {$stack + $height}]
  }
  # A configuration may line the stack up on its pin faces (STRADDLE_PIN_FACE
  # in flow/CONFIG.mk): the wider scan table then stands out on the back.
  set back [expr {$band_a_x1 + $bank_width + 2 * $halo + 2.0}]
  if {[info exists ::env(STRADDLE_PIN_FACE)] && $::env(STRADDLE_PIN_FACE)} {
    lassign [size_of gen_lane\[$lane\].u_lane.u_coefbuf.u_macro] buffer_width
    put_lane $lane [expr {$back + $buffer_width}] right [expr {$half + floor($stack / 2)}] 0 MY
  } else {
    put_lane $lane $back left [expr {$half + floor($stack / 2)}] 0 MY
  }
  set moved [expr {[lane_area $lane] / 2}]
  puts [format "Macros: lane %d straddles the west leg, budgets west leg %.2f, corner %.2f" $lane \
    [expr {([lane_area [lindex $lanes_a 0]] + $moved) / ($west_room - [macro_area_of $lane] / 2)}] \
    [expr {$corner_load * $corner_room / ($corner_room + [macro_area_of $lane] / 2) - $moved / ($corner_room + [macro_area_of $lane] / 2)}]]
} elseif {[llength $lanes_a] == 2} {
  put_lane [lindex $lanes_a 1] $band_a_x1 left $half $bank_gap
}
if {[llength $lanes_b] == 2} {
  put_lane [lindex $lanes_b 0] $half right [expr {2 * $bank_height}]
}

# HOLD ZONES
# Soft blockages beside each pin edge keep global placement out of the zone,
# so that the hold buffers inserted later find it free. A partial blockage
# would do the same but fails the legalizer's check on the taps inside it.
dict for {path inst} $macros {
  set box [$inst getBBox]
  set width [ord::microns_to_dbu [hold_zone_width $path]]
  set gap [ord::microns_to_dbu $halo]
  if {[$inst getOrient] == "R0"} {
    set x1 [expr {[$box xMin] - $gap - $width}]
    set x2 [expr {[$box xMin] - $gap}]
  } else {
    set x1 [expr {[$box xMax] + $gap}]
    set x2 [expr {[$box xMax] + $gap + $width}]
  }
  set zone [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $zone setSoft
}
