# TOP LEVEL
# A wrapper with the block's own ports holds one instance of the Liberty
# models, late and early, so that every port net of the top is a pin of the
# model.
read_liberty -max $::env(CHECK_MODEL_MAX)
read_liberty -min $::env(CHECK_MODEL_MIN)

set stream [open $::env(CHECK_NETLIST)]
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} [read $stream 2000000]]
close $stream
set ports {}
set lines {}
foreach {line direction range name} $declarations {
  if {[dict exists $ports $name]} {
    break
  }
  dict set ports $name 1
  lappend lines "  $direction $range$name;"
}
if {![dict size $ports]} {
  error "no port declarations in $::env(CHECK_NETLIST)"
}
set wrapper [file join $::env(CHECK_WORK) rdoq_top.v]
set out [open $wrapper w]
puts $out "module rdoq_top ([join [dict keys $ports] {, }]);"
puts $out [join $lines \n]
puts $out "  rdoq u_rdoq ([join [lmap name [dict keys $ports] { string cat ".$name\($name\)" }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design rdoq_top

# CONSTRAINTS
# The hand-off SDC, less what names objects inside the block. A port delay
# counted from a register inside takes that register's clock arrival in the
# flat timing, late for -max and early for -min. That is how the timer reads
# a reference pin, at outputs too, where the setup capture then counts from
# the late arrival and the hold capture from the early one.
set references {}
set stream [open $::env(CHECK_REFERENCES)]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] pin early late
  dict set references $pin [list $early $late]
}
close $stream

set stream [open $::env(CHECK_SDC)]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set excluded {}
set resets {}
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line] || [string match current_design* $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> command kind delay options pin ports]} {
    lassign [dict get $references $pin] early late
    # A delay without -min or -max stands for both
    set sides [expr {[regexp { -(min|max) } " $options" -> side] ? $side : {max min}}]
    regsub { -(min|max) } " $options" " " options
    foreach side $sides {
      set arrival [expr {$side eq "max" ? $late : $early}]
      eval "$command [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}] [string trim $options] -$side $ports"
    }
    continue
  } elseif {[regexp {get_(cells|pins|lib_cells|nets)} $line]} {
    continue
  }
  # The resets, whose paths to the outputs leave the slack comparison
  if {[string match "*-ignore_clock_latency*" $line]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      lappend resets $port
    }
  }
  eval $line
}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    dict set excluded [get_full_name $port] "clock"
  }
}
sta::set_analysis_type_cmd on_chip_variation

# The models already hold the block's derates, so the SDC's apply to the
# top's own cells and nets alone.
foreach type {cell_delay cell_check} {
  set_timing_derate -$type -early 1.0 [get_cells u_rdoq]
  set_timing_derate -$type -late 1.0 [get_cells u_rdoq]
}

# The resets' delays from pin to port through the models, then their paths to
# the outputs leave the slack comparison, as in the flat list: under their
# bounds the block's timer drops the output delay's reference arrival, which
# a top that holds the delays as numbers cannot follow.
source [file join [file dirname [info script]] handoff_reset_arcs.tcl]
set resets [lsort -unique $resets]
set model_arcs [reset_arcs $resets]
foreach reset $resets {
  set_false_path -from [get_ports $reset] -to [all_outputs]
}

# COMPARISON
# Each port's worst setup and hold slack in the models against the flat
# netlist's, with the worst difference of each port group. Where CHECK_PORTS
# names ports, only those are compared, and each must be timed on both sides
# for setup and hold.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set label [expr {$mode eq "func" ? $::env(CHECK_CORNER) : "$::env(CHECK_CORNER) $mode"}]
set required [expr {[info exists ::env(CHECK_PORTS)] ? $::env(CHECK_PORTS) : {}}]
foreach port $required {
  if {![llength [get_ports -quiet $port]]} {
    error "no port $port in the top"
  }
}
set flat {}
set stream [open $::env(CHECK_FLAT)]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] port side slack
  dict set flat $port $side $slack
}
close $stream
if {![dict size $flat]} {
  error "no port slacks in $::env(CHECK_FLAT)"
}

set tolerance $::env(CHECK_TOLERANCE)
set groups {}
set failures {}
set compared 0
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  if {[dict exists $excluded $port]} {
    continue
  }
  if {[llength $required] && $port ni $required} {
    dict set excluded $port "compared in the functional mode"
    continue
  }
  regsub {\[\d+\]$} $port {} group
  foreach side {max min} {
    set model [get_property [get_ports $port] slack_$side]
    set timed [expr {[string is double -strict $model] && abs($model) < 1e6}]
    if {![dict exists $flat $port $side]} {
      if {$timed} {
        lappend failures [format "%s %s: model %.2f ps, none in the flat timing" $port $side $model]
      } elseif {$port in $required} {
        lappend failures "$port $side: none in the flat timing nor in the model"
      }
      continue
    }
    set slack [dict get $flat $port $side]
    if {!$timed} {
      lappend failures "$port $side: flat slack $slack ps, none in the model"
      continue
    }
    incr compared
    set difference [expr {$model - $slack}]
    set key [list $group $side]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $slack $model $difference 0]
    }
    lassign [dict get $groups $key] worst_flat worst_model worst_difference count
    dict set groups $key [list [expr {min($worst_flat, $slack)}] [expr {min($worst_model, $model)}] \
      [expr {abs($difference) > abs($worst_difference) ? $difference : $worst_difference}] [incr count]]
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s: model %.2f ps, flat %.2f ps" $port $side $model $slack]
    }
  }
}

# Each reset's delay to each output in the models against the flat
# netlist's, latest and earliest, with the worst difference of each reset.
# The shift mode's comparison leaves them to the functional one's, which has
# a table of them (CHECK_RESET_ARCS).
set flat_arcs {}
if {[info exists ::env(CHECK_RESET_ARCS)]} {
  set stream [open $::env(CHECK_RESET_ARCS)]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] reset port side delay
    if {![string is double -strict $delay]} {
      error "line not understood in $::env(CHECK_RESET_ARCS): $line"
    }
    dict set flat_arcs [list $reset $port $side] $delay
  }
  close $stream
  if {[llength $resets] && ![dict size $flat_arcs]} {
    error "no reset arcs in $::env(CHECK_RESET_ARCS)"
  }
} elseif {$mode eq "func"} {
  error "the functional mode's comparison needs CHECK_RESET_ARCS"
} else {
  set model_arcs {}
}
set arc_groups {}
set arc_failures 0
set arcs_compared 0
foreach key [lsort -unique [concat [dict keys $flat_arcs] [dict keys $model_arcs]]] {
  lassign $key reset port side
  if {![dict exists $model_arcs $key]} {
    lappend failures [format "%s %s %s: flat %.2f ps, no arc in the model (reset arc)" $reset $port $side [dict get $flat_arcs $key]]
    incr arc_failures
    continue
  }
  set model [dict get $model_arcs $key]
  if {![dict exists $flat_arcs $key]} {
    lappend failures [format "%s %s %s: model %.2f ps, none in the flat timing (reset arc)" $reset $port $side $model]
    incr arc_failures
    continue
  }
  set delay [dict get $flat_arcs $key]
  incr arcs_compared
  set difference [expr {$model - $delay}]
  set group [list $reset $side]
  if {![dict exists $arc_groups $group]} {
    dict set arc_groups $group [list $delay $model $difference 0]
  }
  lassign [dict get $arc_groups $group] worst_flat worst_model worst_difference count
  set pick [expr {$side eq "max" ? "max" : "min"}]
  dict set arc_groups $group [list [tcl::mathfunc::$pick $worst_flat $delay] [tcl::mathfunc::$pick $worst_model $model] \
    [expr {abs($difference) > abs($worst_difference) ? $difference : $worst_difference}] [incr count]]
  if {abs($difference) > $tolerance} {
    lappend failures [format "%s %s %s: model %.2f ps, flat %.2f ps (reset arc)" $reset $port $side $model $delay]
    incr arc_failures
  }
}

# The ports left out, a bus as one entry with its count of bits
proc summary {excluded} {
  set groups {}
  dict for {port reason} $excluded {
    regsub {\[\d+\]$} $port {} group
    dict lappend groups [list $group $reason] $port
  }
  set lines {}
  dict for {key ports} $groups {
    lassign $key group reason
    lappend lines [expr {[llength $ports] > 1 ? $group : [lindex $ports 0]}] \
      [expr {[llength $ports] > 1 ? "[llength $ports] bits, $reason" : $reason}]
  }
  return $lines
}

set out [open $::env(CHECK_REPORT) w]
puts $out [format "Liberty models against flat timing with derates, %s, tolerance %s ps" $label $tolerance]
puts $out [format "%-16s %-5s %5s %12s %12s %12s" group check ports "flat (ps)" "model (ps)" "worst diff"]
foreach key [lsort [dict keys $groups]] {
  lassign $key group side
  lassign [dict get $groups $key] worst_flat worst_model worst_difference count
  puts $out [format "%-16s %-5s %5d %12.2f %12.2f %+12.2f" $group [expr {$side eq "max" ? "setup" : "hold"}] \
    $count $worst_flat $worst_model $worst_difference]
}
puts $out [format "%-16s %-5s %5s %12s %12s %12s" "reset arcs" delay outs "flat (ps)" "model (ps)" "worst diff"]
foreach key [lsort [dict keys $arc_groups]] {
  lassign $key reset side
  lassign [dict get $arc_groups $key] worst_flat worst_model worst_difference count
  puts $out [format "%-16s %-5s %5d %12.2f %12.2f %+12.2f" $reset [expr {$side eq "max" ? "late" : "early"}] \
    $count $worst_flat $worst_model $worst_difference]
}
puts $out "Not compared: [join [lmap {port reason} [summary $excluded] { string cat "$port ($reason)" }] {, }]"
close $out
set stream [open $::env(CHECK_REPORT)]
puts [read $stream]
close $stream
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "FAIL handoff-liberty-check $label: [expr {[llength $failures] - $arc_failures}] port slacks\
    and $arc_failures reset arcs differ by more than the tolerance"
  exit 1
}
if {!$compared} {
  puts "FAIL handoff-liberty-check $label: no port slack compared"
  exit 1
}
puts "PASS handoff-liberty-check $label: $compared port slacks and $arcs_compared reset arcs within $tolerance ps"
