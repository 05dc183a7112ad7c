set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set side [$die xMax]
set half [expr {$side / 2}]

# NOTCH
# The L is the die less its north-east quarter. Rows there are cut back to the
# notch's west edge, and every layer is blocked so that no cell, wire or strap
# enters it. The grid ends its M9 straps about half a micron short of the
# blockage, so the rows whose upper rail lies within three rows of the notch's
# south edge are cut back too, or that rail would get no via in the south leg.
# The pins on the north edge take the room of the stacks on the top rail in
# the same way, so the rows within three rows of that edge are removed.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clearance [expr {3 * $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $half - $clearance} {
    continue
  }
  if {[$box yMax] > $side - $clearance} {
    odb::dbRow_destroy $row
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set count [expr {($half - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $spacing
}

# The coefficient pins end on the notch edges. On their layers the router
# takes the obstruction as one wide shape, 72 nm from any wire, so there it
# starts that far inside the notch. No wire fits in the strip left open.
set pin_layers {M4 M5 M6 M7}
set wide_spacing [ord::microns_to_dbu 0.072]
odb::dbBlockage_create $block $half $half $side $side
foreach layer [$tech getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  set start $half
  if {[lsearch -exact $pin_layers [$layer getName]] >= 0} {
    set start [expr {$half + $wide_spacing}]
  }
  odb::dbObstruction_create $block $layer $start $start $side $side
}

# PINS
# Each interface lies on its own stretch of edge, bits in order, alternating
# between two layers so that neighbours on one layer stand two slots apart.
proc track_near {layer coordinate horizontal} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {max(0, min($count - 1, round(double($coordinate - $origin) / $step)))}]
  return [expr {$origin + $index * $step}]
}

proc place_edge_pins {names edge at from to layers} {
  set tech [ord::get_db_tech]
  set count [llength $names]
  set pitch [expr {double($to - $from) / $count}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set width [$layer getWidth]
    set length [expr {4 * $width}]
    set along [expr {round($from + ($index + 0.5) * $pitch)}]
    switch $edge {
      west  { set x [expr {$at + $length / 2}]; set horizontal 1 }
      east  { set x [expr {$at - $length / 2}]; set horizontal 1 }
      south { set y [expr {$at + $length / 2}]; set horizontal 0 }
      north { set y [expr {$at - $length / 2}]; set horizontal 0 }
    }
    if {$horizontal} {
      set y [track_near $layer $along 1]
      set size [list [ord::dbu_to_microns $length] [ord::dbu_to_microns $width]]
    } else {
      set x [track_near $layer $along 0]
      set size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $length]]
    }
    place_pin -pin_name $name -layer [$layer getName] -pin_size $size \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
  }
}

proc bus {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

set horizontal_layers {M4 M6}
set vertical_layers {M5 M7}

set residual [concat [bus res_valid] [bus res_ready] [bus res_tx_size] [bus res_plane] \
  [bus res_qidx*] [bus res_lambda*] [bus res_tx_type*] [bus res_data*]]
set decision [concat [bus dec_valid] [bus dec_ready] [bus dec_record*]]
place_edge_pins [concat $residual $decision] west 0 0 $half $horizontal_layers

# Levels leave from the east half of the corner square's south edge, next to
# the output stage at the inner corner.
set levels [concat [bus lvl_valid] [bus lvl_ready] [bus lvl_last] [bus lvl_data*]]
place_edge_pins $levels south 0 [expr {$half / 2}] $half $vertical_layers

# Coefficients are split over the two notch edges, starting at the inner
# corner, at four times the track pitch of the lower pin layer.
set coefficients [concat [bus coef_valid] [bus coef_ready] [bus coef_last] [bus coef_data*]]
set split [expr {([llength $coefficients] + 1) / 2}]
set notch_west [lrange $coefficients 0 [expr {$split - 1}]]
set notch_south [lrange $coefficients $split end]
set coef_pitch [expr {4 * [[$tech findLayer [lindex $horizontal_layers 0]] getPitch]}]
set reach [expr {$half + ($split + 1) * $coef_pitch}]
place_edge_pins $notch_west east $half [expr {$half + $coef_pitch}] $reach $horizontal_layers
place_edge_pins $notch_south north $half [expr {$half + $coef_pitch}] $reach $vertical_layers

# The clock enters at the east end of the west leg's north edge, nearest the
# middle of the L.
set north [concat [bus ring_clk] [bus ring_rst_n] [bus ring_in_valid] [bus ring_in_data*] \
  [bus ring_out_valid] [bus ring_out_data*] [bus scan_en] [bus scan_mode] \
  [bus scan_in*] [bus scan_out*] [bus rst_n] [bus clk]]
place_edge_pins $north north $side 0 $half $vertical_layers

set placed [llength [concat $residual $decision $levels $coefficients $north]]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "placed $placed of $ports ports: an interface lacks an edge"
}

# SCAN
# The floorplan's timing repair may buffer scan_en, and the swap wants the
# port's own net on every test enable. Those buffers go again here, and
# placement's repair builds the enable's tree.
set scan_buffers {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend scan_buffers [$inst getName]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
}
# Without an argument remove_buffers takes every buffer, so the list is
# checked before the call.
set scan_cells [get_cells -quiet $scan_buffers]
if {[llength $scan_cells] != [llength $scan_buffers]} {
  error "found [llength $scan_cells] of the [llength $scan_buffers] buffers on scan_en"
}
if {[llength $scan_buffers]} {
  remove_buffers {*}$scan_cells
}

set scan_swap [file join [file dirname [info script]] scan_swap.tcl]
if {[file exists $scan_swap]} {
  source $scan_swap
} else {
  puts "Warning: $scan_swap is missing, so the flops keep their plain masters"
}

# The swap makes each flop anew under its old name, and exceptions bound to
# the old instances would be left out of the stage's constraints. Reading the
# constraints again binds them to the scan flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
