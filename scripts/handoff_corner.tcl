# DESIGN
# One corner a session: with several loaded, the fast model would get the
# slow corner's clock-to-output delays.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The analysis settings are sign-off's.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set corner $::env(HANDOFF_CORNER)
set block [ord::get_db_block]

# REGISTER CLOCK ARRIVALS
# The port budgets count from the register nearest the mean clock arrival at
# every corner. Each session lists its own corner's arrivals, measured as
# sign-off's helper measures them, and the SDC writer chooses across corners.
if {[info exists ::env(HANDOFF_ARRIVALS)]} {
  source $::env(SIGNOFF_HOME)/sdc.tcl
  set out [open $::env(HANDOFF_ARRIVALS) w]
  foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      error "no clock arrivals for $clock"
    }
    set mean [lindex [dict values $means] 0]
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $clock]} {
        continue
      }
      set time [lindex [dict values [dict get $rising $clock]] 0]
      puts $out [join [list $clock [get_full_name $pin] [format %.4f [expr {$time * 1e12}]] \
        [format %.4f [expr {$mean * 1e12}]]] \t]
    }
  }
  close $out
}

# MACRO CLOCK ARRIVALS
# Each macro clock pin against the flops that launch into its inputs and
# those that capture from its outputs, with the worst hold slack on both.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc flop_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set inst [get_cells -of_objects $pin]
  if {[string match fake* [get_property $inst ref_name]]} {
    return ""
  }
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $input is_register_clock]} {
      return $input
    }
  }
  return ""
}

# The inputs that this clock pin checks and the outputs that it launches
proc clocked_pins {clock_pin} {
  set inputs {}
  set outputs {}
  set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role in {setup hold}} {
      lappend inputs [$edge to_pin]
    } elseif {$role eq "Reg Clk to Q"} {
      lappend outputs [$edge to_pin]
    }
  }
  $edges finish
  list [lsort -unique $inputs] [lsort -unique $outputs]
}

proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

if {[info exists ::env(HANDOFF_MACROS)]} {
  set out [open $::env(HANDOFF_MACROS) w]
  set macros [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
  }]]
  foreach name $macros {
    set cell [get_cells $name]
    set clock_pins [get_pins -of_objects $cell -filter "direction == input && lib_pin_name =~ *clk"]
    foreach clock_pin $clock_pins {
      lassign [clocked_pins $clock_pin] inputs outputs
      set flops {}
      # Launching flops: startpoints behind the inputs clocked with this pin's clock
      foreach start [expr {[llength $inputs] ? [get_fanin -to $inputs -startpoints_only -flat] : {}}] {
        set pin [flop_clock_pin $start]
        if {$pin ne ""} {
          dict set flops [get_full_name $pin] [arrival $pin]
        }
      }
      # Capturing flops: the ends of this pin's own read paths
      foreach end [expr {[llength $outputs] ? [get_fanout -from $outputs -endpoints_only -flat] : {}}] {
        set pin [flop_clock_pin $end]
        if {$pin ne ""} {
          dict set flops [get_full_name $pin] [arrival $pin]
        }
      }
      set times [dict values $flops]
      set holds [lmap slack [list [expr {[llength $inputs] ? [worst_hold -to $inputs] : ""}] [worst_hold -from $clock_pin]] {
        expr {$slack eq "" ? [continue] : $slack}
      }]
      puts $out [join [list [string map {\\ {}} [get_full_name $clock_pin]] \
        [format %.1f [arrival $clock_pin]] [llength $times] \
        {*}[expr {[llength $times] ? [list [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
          [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]]] : {- - -}}] \
        [expr {[llength $holds] ? [format %.1f [tcl::mathfunc::min {*}$holds]] : "-"}]] \t]
    }
  }
  close $out
}

# PORT SLACKS
# The worst setup and hold slack of the paths through each port.
proc port_slacks {file} {
  set out [open $file w]
  foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    foreach side {max min} {
      set slack [get_property [get_ports $port] slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        puts $out [join [list [string map {\\ {}} $port] $side [format %.2f $slack]] \t]
      }
    }
  }
  close $out
}

# The ports that the SDC bounds without clock latency: the resets
proc bound_ports {sdc} {
  set stream [open $sdc]
  set ports {}
  foreach line [split [string map [list "\\\n" " "] [read $stream]] \n] {
    if {[string match "*-ignore_clock_latency*" $line] && ![regexp {get_(cells|pins)} $line]} {
      foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
        lappend ports $port
      }
    }
  }
  close $stream
  lsort -unique $ports
}

# Under their bounds the timer takes an output delay without its reference
# register's arrival, which a top that holds the SDC's delays as numbers
# cannot follow, so the resets' paths to the outputs leave the slack
# comparison on both sides; their delays from pin to port are compared
# instead (HANDOFF_RESET_ARCS).
if {[info exists ::env(HANDOFF_PORTS)]} {
  # The resets' own arcs to the outputs stand in a table of their own
  if {[info exists ::env(HANDOFF_RESET_ARCS)]} {
    source [file join [file dirname [info script]] handoff_reset_arcs.tcl]
    set out [open $::env(HANDOFF_RESET_ARCS) w]
    dict for {key delay} [reset_arcs [bound_ports $::env(HANDOFF_SDC)]] {
      puts $out [join [concat $key [format %.2f $delay]] \t]
    }
    close $out
  }
  foreach port [bound_ports $::env(HANDOFF_SDC)] {
    set_false_path -from [get_ports $port] -to [all_outputs]
  }
  port_slacks $::env(HANDOFF_PORTS)
}

# REFERENCE ARRIVALS
# The clock arrivals at the SDC's reference pins, early and late, with which
# a top that sees the block as one cell replaces them.
proc reference_arrivals {file} {
  set stream [open $::env(HANDOFF_SDC)]
  set names [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $stream]]]
  close $stream
  set out [open $file w]
  foreach name $names {
    regexp {\{([^\}]+)\}} $name -> name
    set pin [get_pins $name]
    puts $out [join [list $name [format %.3f [get_property $pin arrival_min_rise]] \
      [format %.3f [get_property $pin arrival_max_rise]]] \t]
  }
  close $out
}

if {[info exists ::env(HANDOFF_REFERENCES)]} {
  reference_arrivals $::env(HANDOFF_REFERENCES)
}

# SHIFT CHECKS
# In the shift mode's session, the arcs of the ports that only it times
if {[info exists ::env(HANDOFF_SHIFT_CHECKS)]} {
  source [file join [file dirname [info script]] handoff_shift_checks.tcl]
}

# LIBERTY MODELS
# Last, because the measurement changes the port slews, loads, uncertainty
# and exceptions.
if {[info exists ::env(HANDOFF_MODEL_MAX)]} {
  source [file join [file dirname [info script]] handoff_liberty.tcl]
}
