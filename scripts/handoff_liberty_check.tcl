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
  # The resets' paths to the outputs are left out, as in the flat list
  if {[string match "*-ignore_clock_latency*" $line]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      set_false_path -from [get_ports $port] -to [all_outputs]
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

# COMPARISON
# Each port's worst setup and hold slack in the models against the flat
# netlist's, with the worst difference of each port group.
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
  regsub {\[\d+\]$} $port {} group
  foreach side {max min} {
    set model [get_property [get_ports $port] slack_$side]
    set timed [expr {[string is double -strict $model] && abs($model) < 1e6}]
    if {![dict exists $flat $port $side]} {
      if {$timed} {
        lappend failures [format "%s %s: model %.2f ps, none in the flat timing" $port $side $model]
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

set out [open $::env(CHECK_REPORT) w]
puts $out [format "Liberty models against flat timing with derates, %s, tolerance %s ps" $::env(CHECK_CORNER) $tolerance]
puts $out [format "%-16s %-5s %5s %12s %12s %12s" group check ports "flat (ps)" "model (ps)" "worst diff"]
foreach key [lsort [dict keys $groups]] {
  lassign $key group side
  lassign [dict get $groups $key] worst_flat worst_model worst_difference count
  puts $out [format "%-16s %-5s %5d %12.2f %12.2f %+12.2f" $group [expr {$side eq "max" ? "setup" : "hold"}] \
    $count $worst_flat $worst_model $worst_difference]
}
puts $out "Not compared: [join [lmap {port reason} $excluded { string cat "$port ($reason)" }] {, }]"
close $out
set stream [open $::env(CHECK_REPORT)]
puts [read $stream]
close $stream
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "FAIL handoff-liberty-check $::env(CHECK_CORNER): [llength $failures] port slacks differ by more than the tolerance"
  exit 1
}
puts "PASS handoff-liberty-check $::env(CHECK_CORNER): $compared port slacks within $tolerance ps"
