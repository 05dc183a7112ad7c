# SETTINGS
set port_pattern coef_*
set marker_report [file rootname $::env(ECO_OUT)]_markers.rpt

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# NOTCH
# The notch is the routing obstruction that reaches the die's north-east
# corner; its west and south edges face the coefficient pins.
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin]]
    break
  }
}
if {$notch eq ""} {
  error "no obstruction reaches the die's north-east corner"
}
lassign $notch notch_x notch_y
puts "notch from ([ord::dbu_to_microns $notch_x], [ord::dbu_to_microns $notch_y]) to the die's corner"

# PINS
# Each pin is lengthened on its own layer and track until it meets the notch
# edge that it faces. Its wire still joins it where it did.
set extended {}
foreach bterm [$block getBTerms] {
  if {![string match $port_pattern [$bterm getName]]} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "[$bterm getName] has more than one pin shape"
  }
  set bpin [lindex $bpins 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x1 <= $notch_x && $y0 >= $notch_y} {
    set edge west
    set gap [expr {$notch_x - $x1}]
    set x1 $notch_x
  } elseif {$y1 <= $notch_y && $x0 >= $notch_x} {
    set edge south
    set gap [expr {$notch_y - $y1}]
    set y1 $notch_y
  } else {
    error "[$bterm getName] faces no notch edge"
  }
  if {$gap > 4 * [$layer getPitch]} {
    error "[$bterm getName] lies [ord::dbu_to_microns $gap] um from the notch edge"
  }

  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus $status
  lappend extended [list [$bterm getName] $edge [$layer getName] $gap]
}
if {![llength $extended]} {
  error "no port matches $port_pattern"
}
foreach edge {west south} {
  foreach layer {M4 M5 M6 M7} {
    set count [llength [lsearch -all -index 1 [lsearch -all -inline -index 2 $extended $layer] $edge]]
    if {$count} {
      puts "extended $count pins on $layer at the notch's $edge edge"
    }
  }
}
puts "extended [llength $extended] pins"

# MARKERS
# The router's own check counts a pin that meets the block's obstruction as a
# short and an end-of-line space against it. Those two markers of each
# extended pin on the notch edge are expected, since the obstruction is a
# keep-out and not metal. Any other marker stops the stage: it would need
# wires rerouted.
detailed_route -check_only -output_drc $marker_report
set stream [open $marker_report]
set text [read $stream]
close $stream
set names [lmap item $extended { lindex $item 0 }]
set touching 0
set others {}
foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
    {^violation type: (\S+)\n\s*srcs: (.*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} $text] {
  lassign [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }] x0 y0 x1 y1
  set on_west [expr {$x0 <= $notch_x && $x1 >= $notch_x && $x1 - $x0 <= 2 && $y0 >= $notch_y}]
  set on_south [expr {$y0 <= $notch_y && $y1 >= $notch_y && $y1 - $y0 <= 2 && $x0 >= $notch_x}]
  set on_edge [expr {$on_west || $on_south}]
  if {$on_edge && [regexp {^net:(\S+) obstruction:\s*$} $sources -> net] && $net in $names} {
    incr touching
  } else {
    lappend others "$type $sources at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] on $layer"
  }
}
set blocks [regexp -all -line {^violation type:} $text]
if {$blocks != $touching + [llength $others]} {
  error "read [expr {$touching + [llength $others]}] of $blocks markers in $marker_report"
}
puts "router check: $touching markers of extended pins against the notch obstruction, [llength $others] others"
if {[llength $others]} {
  puts [join [lrange $others 0 19] \n]
  error "[llength $others] markers other than the pins' touch of the notch obstruction"
}

write_db $::env(ECO_OUT)
