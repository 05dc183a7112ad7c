# DESIGN
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
suppress_message STA 1212
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)

# Sign-off reads the parasitics both before the constraints, whose port
# budgets take the mean clock arrival, and after them, because the timer keeps
# the reduced nets that the first arrival query built.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(PATHS_SPEF)

set corner $::env(PATHS_CORNER)
set out $::env(PATHS_OUT)/$corner
file mkdir $out
set side [expr {$corner eq "FF" ? "min" : "max"}]
puts "path classes: $corner, [expr {$side eq "max" ? "setup" : "hold"}]"

# OBJECTS
# A pattern that matches nothing stops the run, so that a renamed block
# cannot leave its class silently empty.
proc cells {pattern} {
  set found [get_cells -quiet -regexp $pattern]
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return $found
}

proc ports {pattern direction} {
  set found [get_ports -quiet $pattern -filter "direction == $direction"]
  if {![llength $found]} {
    error "no $direction port matches $pattern"
  }
  return $found
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
if {![llength $macros]} {
  error "no macro in the design"
}

# Macro inputs other than the clock pins.
proc data_inputs {instances} {
  set found {}
  foreach pin [get_pins -of_objects $instances -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      lappend found $pin
    }
  }
  return $found
}

# Data inputs of flops, the scan pins left out, so that a scan link into a
# class's flops is no path of that class.
proc captures {instances} {
  set found {}
  foreach pin [get_pins -of_objects $instances -filter "direction == input"] {
    if {![sta::is_clock $pin] && [get_property $pin lib_pin_name] ni {SI SE}} {
      lappend found $pin
    }
  }
  return $found
}

set lane {gen_lane\[[0-9]+\]\.u_lane}
set trellis "$lane\\.u_trellis"
set banks [cells {u_xbar_[ab]\.u_bank[0-9]+\.u_macro}]
set scan_pins [get_pins -quiet */SI]
if {![llength $scan_pins]} {
  error "no scan input pin (*/SI)"
}

# CLASSES
# Each class is one or more queries, each a -from and a -to set; an empty set
# leaves that side open. Hold buffers take the first class that holds both
# ends of their path, so the narrow classes come first.
set classes [list \
  rate_read  [list [list $banks [captures [cells "$trellis\\.rate_(q|m|0)\\\[.*"]]]] \
  bank_grant [list [list {} [data_inputs $banks]]] \
  products   [list [list [cells "$trellis\\.rate_.*"] [captures [cells "$trellis\\.prod_.*"]]]] \
  acs        [list [list [cells "$trellis\\.cost_.*"] [captures [cells "$trellis\\.pick_.*"]]]] \
  broadcast  [list [list [cells {lane_(beat|blk|step)_.*}] [captures [cells "$lane\\..*"]]]] \
  kernel     [list [list {} [captures [cells "$lane\\.u_transform\\.u_kernel\\..*"]]]] \
  residual   [list [list [ports res_* input] {}] [list {} [ports res_* output]]] \
  decision   [list [list [ports dec_* input] {}] [list {} [ports dec_* output]]] \
  levels     [list [list [ports lvl_* input] {}] [list {} [ports lvl_* output]]] \
  coefficients [list [list [ports coef_* input] {}] [list {} [ports coef_* output]]] \
  ring       [list [list [ports ring_in_* input] {}] [list {} [ports ring_out_* output]]] \
  flop_macro [list [list {} [data_inputs $macros]]] \
  macro_flop [list [list $macros {}]] \
  scan_links [list [list {} $scan_pins]]]

# rst_n gates the valid outputs and has no hold relation, so its bounds are a
# setup class alone.
if {$side eq "max"} {
  dict set classes reset_bounds [list [list [get_ports rst_n] \
    [get_ports {dec_valid lvl_valid res_ready coef_valid}]]]
}

# WORST PATHS
# Every query writes its worst path of each path group twice, with input pins
# for the figures and without them for the excerpts; the formatter picks the
# worst.
set start [clock seconds]
dict for {name queries} $classes {
  set index 0
  foreach query $queries {
    lassign $query from to
    set options [list -path_delay $side -group_path_count 1]
    if {[llength $from]} {
      lappend options -from $from
    }
    if {[llength $to]} {
      lappend options -to $to
    }
    report_checks {*}$options -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4 \
      > $out/$name.$index.pins.rpt
    report_checks {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/$name.$index.rpt
    incr index
  }
}
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {input_pin slew cap fanout} \
  -digits 4 > $out/overall.0.pins.rpt
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
  > $out/overall.0.rpt
puts "queries [expr {[clock seconds] - $start}] s"

# STRICTER READING
# The timer counts an output's -max delay from its reference register's late
# clock arrival and its -min delay from the early one, the kinder arrival for
# either check. Each output path is given again with the other arrival of the
# same register, so setup counts from the early one and hold from the late
# one. A path under a reset bound takes no reference arrival and keeps its
# slack.
# Reading a path end after an arrival query crashed the timer, so the ends
# are read out first.
set stream [open $out/stricter.tsv w]
foreach name {decision levels coefficients ring} {
  set to [lindex [dict get $classes $name] 1 1]
  set rows {}
  foreach end [find_timing_paths -to $to -path_delay $side -group_path_count [llength $to] -endpoint_path_count 1] {
    set clock_path [$end target_clk_path]
    set row [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    if {$clock_path ni {NULL ""}} {
      lappend row [$clock_path pin] [expr {[$clock_path edge] eq "^" ? "rise" : "fall"}] \
        [expr {[$clock_path arrival] * 1e12}]
    }
    lappend rows $row
  }

  set reached {}
  set worst {}
  foreach row $rows {
    lassign $row port slack reference edge taken
    dict set reached $port 1
    if {$reference eq ""} {
      puts $stream [join [list $name $port - - - [format %.4f $slack] [format %.4f $slack]] \t]
      continue
    }

    # Both arrivals of the edge that the timer took at the reference pin, and
    # a check that it took the kinder one.
    set late [get_property $reference arrival_max_$edge]
    set early [get_property $reference arrival_min_$edge]
    if {abs($taken - ($side eq "max" ? $late : $early)) > 0.01} {
      error "$port: the $side delay counts from [format %.4f $taken] ps, not from the\
        [expr {$side eq "max" ? "late" : "early"}] arrival of [get_full_name $reference] (late $late, early $early)"
    }
    set stricter [expr {$slack - ($late - $early)}]
    puts $stream [join [list $name $port [get_full_name $reference] $late $early [format %.4f $slack] \
      [format %.4f $stricter]] \t]
    if {![llength $worst] || $stricter < [lindex $worst end]} {
      set worst [list [get_full_name $reference] $late $early $stricter]
    }
  }
  foreach port $to {
    if {![dict exists $reached [get_full_name $port]]} {
      error "no $side path to [get_full_name $port]"
    }
  }
  if {[llength $worst]} {
    lassign $worst reference late early stricter
    puts [format "stricter reading: %s, %s late %.2f early %.2f difference %.2f, worst referenced path %.2f" \
      $name $reference $late $early [expr {$late - $early}] $stricter]
  }
}
close $stream

# HOLD BUFFERS
# Each buffer that hold repair inserted goes with its worst hold path, and
# that path with the first class holding both of its ends.
proc object_names {objects} {
  set names {}
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}

proc member {names pin} {
  if {![dict size $names]} {
    return 1
  }
  if {[dict exists $names [get_full_name $pin]]} {
    return 1
  }
  expr {![$pin is_top_level_port] && [dict exists $names [get_full_name [$pin instance]]]}
}

# The first pins past a chain of buffers and inverters, which bound the
# search through a hold buffer to its own endpoints.
proc loads_after {pin} {
  set found {}
  set pending [list $pin]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    set net [get_nets -of_objects $driver]
    foreach port [get_ports -quiet -of_objects $net] {
      lappend found $port
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set view [[$load instance] liberty_cell]
      if {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])} {
        lappend pending [get_pins -of_objects [$load instance] -filter "direction == output"]
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

if {$side eq "min"} {
  set start [clock seconds]
  set sets {}
  dict for {name queries} $classes {
    foreach query $queries {
      lassign $query from to
      lappend sets $name [object_names $from] [object_names $to]
    }
  }
  set stream [open $out/hold_buffers.tsv w]
  set buffers [get_cells -quiet -regexp $::env(PATHS_HOLD_PATTERN)]
  if {![llength $buffers]} {
    error "no hold buffer matches $::env(PATHS_HOLD_PATTERN)"
  }
  foreach buffer $buffers {
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set ends [find_timing_paths -through $output -to [loads_after $output] -path_delay min -group_path_count 1]
    if {![llength $ends]} {
      set ends [find_timing_paths -through $output -path_delay min -group_path_count 1]
    }
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts $stream [join [list [get_full_name $buffer] [get_property $buffer ref_name] untimed - - -] \t]
      continue
    }
    set from [get_property $worst startpoint]
    set to [$worst pin]
    set class other
    foreach {name from_names to_names} $sets {
      if {[member $from_names $from] && [member $to_names $to]} {
        set class $name
        break
      }
    }
    puts $stream [join [list [get_full_name $buffer] [get_property $buffer ref_name] $class \
      [get_full_name $from] [get_full_name $to] [format %.2f [expr {[$worst slack] * 1e12}]]] \t]
  }
  close $stream
  puts "hold buffers [llength $buffers] in [expr {[clock seconds] - $start}] s"
}

# CLOCK INSERTION
# The late arrival at every flop and macro clock pin of clk, clock gates left
# out, and the launch clock path of the earliest and the latest of them.
if {$side eq "max"} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[sta::is_clock $pin] && [get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  if {![dict size $arrivals]} {
    error "no clock sink of clk"
  }

  # A sink that starts no path, such as a macro's write clock, has no launch
  # path to show, so the next one in order stands in.
  foreach {label order} {earliest -increasing latest -decreasing} {
    set sorted [lsort $order -real -stride 2 -index 1 $arrivals]
    set shown ""
    foreach {pin time} [lrange $sorted 0 39] {
      report_checks -from [get_pins $pin] -path_delay max -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 4 > $out/clock_$label.rpt
      set stream [open $out/clock_$label.rpt]
      set text [read $stream]
      close $stream
      if {[string match "*Startpoint*" $text]} {
        set shown $pin
        break
      }
    }
    if {$shown eq ""} {
      error "no path starts at the $label clock sinks"
    }
    set stream [open $out/clock_$label.txt w]
    puts $stream "sinks [dict size $arrivals]"
    puts $stream [format "extreme %s %.1f" [lindex $sorted 0] [lindex $sorted 1]]
    puts $stream [format "shown %s %.1f" $shown [dict get $arrivals $shown]]
    close $stream
  }
}
puts "path classes: $corner done"
