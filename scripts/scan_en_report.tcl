# DESIGN
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

# SCAN ENABLE TREE
# Every net from the port through buffers to the test enables, by depth
proc is_buffer {cell} {
  regexp {^(BUF|HB\d)} [get_property $cell ref_name]
}

set levels {}
set loads 0
set nets [list [get_nets scan_en]]
while {[llength $nets]} {
  lappend levels $nets
  set next {}
  foreach net $nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_buffer $cell]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        incr loads
      }
    }
  }
  set nets $next
}

proc worst_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    foreach rf {rise fall} {
      set worst [expr {max($worst, [get_property $pin slew_max_$rf])}]
    }
  }
  return $worst
}

puts "SCAN_EN TREE at $::env(REPORT_CORNER): [llength $levels] levels of nets, $loads loads that are no buffer"
puts [format "%-6s %5s %-24s %12s %14s" level nets "worst net" "cap (fF)" "slew (ps)"]
set depth 0
set worst_nets {}
foreach nets $levels {
  set worst ""
  set worst_value -1
  foreach net $nets {
    set slew [worst_slew $net]
    if {$slew > $worst_value} {
      set worst $net
      set worst_value $slew
    }
  }
  set capacitance [expr {[$worst capacitance [sta::cmd_scene] max] * 1e15}]
  puts [format "%-6d %5d %-24s %12.1f %14.1f" $depth [llength $nets] [get_full_name $worst] $capacitance $worst_value]
  lappend worst_nets $worst
  incr depth
}

# PATHS
# The latest and the earliest path from the port, each to its worst endpoint
foreach side {max min} {
  report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 1 \
    -fields {slew capacitance fanout} -digits 1
}

# ELECTRICAL
# The port's net and, at each depth, the net with the slowest edge
foreach net [lsort -unique $worst_nets] {
  puts "Net [get_full_name $net]"
  report_check_types -max_slew -max_capacitance -max_fanout -net $net -digits 1 -verbose
}
