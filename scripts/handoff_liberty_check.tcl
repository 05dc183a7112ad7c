# TOP LEVEL
# A wrapper with the block's own ports holds one instance of the Liberty
# model, so that every port net of the top is a pin of the model.
read_liberty $::env(CHECK_MODEL)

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
# flat timing: early for a hold launch and a setup capture, late otherwise.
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
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> command kind delay middle side rest pin tail]} {
    lassign [dict get $references $pin] early late
    if {$kind eq "input"} {
      set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
    } else {
      set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
    }
    set line "$command $delay $middle -$side $rest$tail"
  } elseif {[regexp {get_(cells|pins|lib_cells|nets)} $line]} {
    continue
  }
  if {[string match "*-ignore_clock_latency*" $line]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      dict set excluded $port "bound without clock latency"
      set_false_path -from [get_ports $port]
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
if {!$::env(CHECK_DERATE)} {
  unset_timing_derate
}

# COMPARISON
# Each port's worst setup and hold slack in the model against the flat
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

# Without tolerances the table is only reported.
set judged [info exists ::env(CHECK_TOLERANCE)]
set tolerance(input) [expr {$judged ? $::env(CHECK_TOLERANCE) : "inf"}]
set tolerance(output) [expr {$judged ? $::env(CHECK_OUTPUT_TOLERANCE) : "inf"}]
set groups {}
set failures {}
# The clock ports carry every path of the block in the flat timing, and the
# resets' bounds ignore the clock latency that the model's arcs hold: neither
# has a port budget to compare.
dict for {port sides} $flat {
  if {[dict exists $excluded $port]} {
    continue
  }
  regsub {\[\d+\]$} $port {} group
  dict for {side slack} $sides {
    set model [get_property [get_ports $port] slack_$side]
    if {![string is double -strict $model] || abs($model) >= 1e6} {
      lappend failures "$port $side: flat slack $slack ps, none in the model"
      continue
    }
    set difference [expr {$model - $slack}]
    set key [list $group $side]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $slack $model $difference 0]
    }
    lassign [dict get $groups $key] worst_flat worst_model worst_difference count
    dict set groups $key [list [expr {min($worst_flat, $slack)}] [expr {min($worst_model, $model)}] \
      [expr {abs($difference) > abs($worst_difference) ? $difference : $worst_difference}] [incr count]]
    set limit $tolerance([get_property [get_ports $port] direction])
    if {abs($difference) > $limit} {
      lappend failures [format "%s %s: model %.2f ps, flat %.2f ps" $port $side $model $slack]
    }
  }
}

set out [open $::env(CHECK_REPORT) w]
set title [format "Liberty model against flat timing, %s, %s derates, %s" $::env(CHECK_CORNER) \
  [expr {$::env(CHECK_DERATE) ? "with" : "without"}] \
  [expr {$judged ? "tolerance $tolerance(input) ps at inputs and $tolerance(output) ps at outputs" : "reported only"}]]
puts $out $title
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
if {!$judged} {
  exit 0
}
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "FAIL handoff-liberty-check $::env(CHECK_CORNER): [llength $failures] port slacks differ by more than the tolerance"
  exit 1
}
puts "PASS handoff-liberty-check $::env(CHECK_CORNER): [expr {[dict size $flat] - [dict size $excluded]}] ports within tolerance"
