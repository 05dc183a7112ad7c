set out $::env(TRIAL_OUT)
set top_name $::env(TRIAL_BLOCK)
read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_CELL_LEF)
read_lef $::env(TRIAL_ABSTRACT)

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $top_name]
if {$master == "NULL"} {
  error "no macro $top_name in $::env(TRIAL_ABSTRACT)"
}
set side [$master getWidth]
set half [expr {$side / 2}]

# NETLIST
# Every coefficient pin goes to a buffer in the notch, which stands for
# reconstruction's ports. Pins at both ends of the other interfaces' stretches
# go to ports of the top.
set edge_pins {res_valid res_ready res_data[47] dec_valid dec_ready dec_record[47]
  lvl_valid lvl_ready lvl_data[0] lvl_data[63]
  ring_clk clk scan_in[0] scan_out[63] ring_in_data[0] ring_out_data[15]}
set coefficients {}
foreach mterm [$master getMTerms] {
  if {[string match coef_* [$mterm getName]]} {
    lappend coefficients [$mterm getName]
  }
}
set coefficients [lsort -dictionary $coefficients]
if {![llength $coefficients]} {
  error "$top_name has no coefficient pins"
}
set used [concat $edge_pins $coefficients]

proc net_name {pin} {
  return [string map {[ _ ] {}} $pin]
}

set verilog [open $out/pin_trial.v w]
set ports {}
foreach pin $edge_pins {
  lappend ports [net_name $pin]
}
puts $verilog "module pin_trial ([join $ports {, }]);"
foreach pin $edge_pins {
  set mterm [$master findMTerm $pin]
  if {$mterm == "NULL"} {
    error "no pin $pin on $top_name"
  }
  puts $verilog "  [expr {[$mterm getIoType] == "INPUT" ? "input" : "output"}] [net_name $pin];"
}
foreach pin $coefficients {
  puts $verilog "  wire [net_name $pin];"
}

# A bus of the block takes one wire a bit, and the bits that the trial leaves
# open get wires of their own.
set widths {}
foreach mterm [$master getMTerms] {
  if {[regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
    if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
      dict set widths $bus [expr {$bit + 1}]
    }
  }
}
set connections {}
foreach pin $used {
  if {![regexp {\[} $pin]} {
    lappend connections "    .$pin\([net_name $pin])"
  }
}
dict for {bus width} $widths {
  if {[lsearch -glob $used "$bus\\\[*"] < 0} {
    continue
  }
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    set pin "$bus\[$bit\]"
    if {[lsearch -exact $used $pin] < 0} {
      set pin "open_$pin"
      puts $verilog "  wire [net_name $pin];"
    }
    lappend bits [net_name $pin]
  }
  lappend connections "    .$bus\({[join $bits {, }]})"
}
puts $verilog "  $top_name u_block (\n[join $connections ",\n"]);"
foreach pin $coefficients {
  set cell_pin [expr {[[$master findMTerm $pin] getIoType] == "INPUT" ? "Y" : "A"}]
  puts $verilog "  $::env(TRIAL_BUFFER) u_recon_[net_name $pin] (.$cell_pin\([net_name $pin]));"
}
puts $verilog "endmodule"
close $verilog

read_verilog $out/pin_trial.v
link_design pin_trial

# The reader leaves out a connection that it cannot make with a warning
# alone, and a net of one terminal routes without complaint, so each net is
# counted here.
set block [ord::get_db_block]
foreach pin $used {
  set net [$block findNet [net_name $pin]]
  if {$net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
    error "net [net_name $pin] does not join two terminals"
  }
}
puts "pin trial: [llength $used] nets to route, [llength $coefficients] of them coefficient nets"

# FLOORPLAN
# The block sits a margin in from the die's origin. The margin is a multiple
# of every track pitch, of the site and of the row, so the block's pins stay
# on the top's tracks.
set margin [expr {round($::env(TRIAL_MARGIN) * $dbu)}]
set die [expr {$side + 2 * $margin}]
set die_um [expr {double($die) / $dbu}]
initialize_floorplan -die_area [list 0 0 $die_um $die_um] -core_area [list 0 0 $die_um $die_um] \
  -site $::env(TRIAL_SITE)
source $::env(TRIAL_TRACKS)
set_routing_layers -signal $::env(TRIAL_LAYERS)

set inst [$block findInst u_block]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM

# STAND-IN FOR RECONSTRUCTION
# The buffers of the west-edge pins stand in a column 3 um east of the
# notch's west edge, from 5 um north of its corner, and those of the
# south-edge pins in a row 3 um north of its south edge, from 5 um east of
# the corner. They are 0.54 um apart, so that none abut.
set corner [expr {$margin + $half}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set step [expr {2 * $row}]
set near [expr {3 * $dbu}]
set far [expr {5 * $dbu}]
set west 0
set south 0
foreach pin $coefficients {
  set box [[lindex [[$master findMTerm $pin] getMPins] 0] getBBox]
  if {[$box xMax] <= $half} {
    set x [expr {($corner + $near) / $site * $site}]
    set y [expr {($corner + $far) / $row * $row + $west * $step}]
    incr west
  } else {
    set x [expr {($corner + $far) / $site * $site + $south * $step}]
    set y [expr {($corner + $near) / $row * $row}]
    incr south
  }
  set cell [$block findInst u_recon_[net_name $pin]]
  $cell setOrigin $x $y
  $cell setPlacementStatus FIRM
}
puts "pin trial: $west buffers face the notch's west edge, $south its south edge"

# TOP PORTS
# Each port sits on the die edge facing its pin, on the pin's layer and track.
foreach pin $edge_pins {
  set shape [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
  set width [expr {[$shape xMax] - [$shape xMin]}]
  set height [expr {[$shape yMax] - [$shape yMin]}]
  set x [expr {$margin + ([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {$margin + ([$shape yMin] + [$shape yMax]) / 2}]
  if {[$shape xMin] == 0} {
    set x [expr {$width / 2}]
  } elseif {[$shape yMin] == 0} {
    set y [expr {$height / 2}]
  } elseif {[$shape yMax] == $side} {
    set y [expr {$die - $height / 2}]
  } else {
    error "pin $pin lies on no outer edge of the block"
  }
  place_pin -pin_name [net_name $pin] -layer [[$shape getTechLayer] getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}

# ROUTE
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/drc.rpt -verbose 1
write_def $out/pin_trial.def
source $::env(TRIAL_CHECKS)
