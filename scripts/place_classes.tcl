# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
estimate_parasitics -placement

# CLASSES
# Setup at the slow corner with ideal clocks, worst path of each class. A
# class whose pins match nothing stops the run.
proc pins_of {pattern direction} {
  set found {}
  foreach cell [get_cells -quiet -regexp $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == $direction"] {
      if {![get_property $pin is_clock]} {
        lappend found $pin
      }
    }
  }
  if {![llength $found]} {
    error "no $direction pin on $pattern"
  }
  return $found
}

proc worst {name from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts [format "%-40s %10s" $name "no path"]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-40s %10.1f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set registers [all_registers -edge_triggered]
proc registers_of {pattern} {
  set found {}
  foreach cell $::registers {
    if {[regexp "^$pattern" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

set lanes {}
foreach cell [get_cells -quiet -regexp {gen_lane\[[0-9]+\]\..*}] {
  regexp {gen_lane\[([0-9]+)\]} [get_full_name $cell] -> lane
  dict set lanes $lane 1
}
set lanes [lsort -integer [dict keys $lanes]]
set banks [pins_of {u_xbar_[ab]\.u_bank[0-9]\.u_macro} output]
set bank_inputs [pins_of {u_xbar_[ab]\.u_bank[0-9]\.u_macro} input]
set resets [get_ports rst_n]
set valids [get_ports {dec_valid lvl_valid res_ready coef_valid}]

puts [format "%-40s %10s  %s" class slack_ps path]
foreach lane $lanes {
  set lane_registers [registers_of "gen_lane\\\[$lane\\\]\\."]
  worst "lane $lane: rate-bank read" $banks $lane_registers
  worst "lane $lane: rate-bank request" $lane_registers $bank_inputs
  worst "lane $lane: inside the lane" $lane_registers $lane_registers
  worst "lane $lane: from the front end" [registers_of {u_front\.}] $lane_registers
  worst "lane $lane: to the comparator" $lane_registers [registers_of {u_compare\.}]
}
foreach valid $valids {
  worst "reset bound: rst_n to [get_full_name $valid]" $resets $valid
}

# LANE PLACEMENT
# Where each lane's registers stand: their mean location and their share in
# each square of the L (the notch is the north-east quarter).
set block [ord::get_db_block]
set half [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
puts [format "%-8s %9s %9s %9s %9s %9s" lane mean_x mean_y west_leg corner south_leg]
foreach lane $lanes {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set squares [dict create west 0 corner 0 south 0]
  foreach cell [registers_of "gen_lane\\\[$lane\\\]\\."] {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
    dict incr squares [expr {$y >= $half ? "west" : ($x < $half ? "corner" : "south")}]
  }
  puts [format "%-8s %9.1f %9.1f %9.2f %9.2f %9.2f" $lane [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
    {*}[lmap square {west corner south} {expr {double([dict get $squares $square]) / $count}}]]
}
