# DESIGN
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
set from_def [expr {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""}]
if {$from_def} {
  read_def $::env(POWER_DEF)
}
suppress_message STA 1212
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
if {!$from_def} {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}

# The constraints' port budgets take the mean clock arrival, so the
# parasitics come first, as in sign-off's timing.
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

set corner $::env(POWER_CORNER)
set out [open $::env(POWER_OUT) w]

proc report {line} {
  puts $line
  puts $::out $line
}

# ACTIVITY FILE
set activity [dict create]
set other_lines 0
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {![string match {set "::so::activity(*} $line]} {
    incr other_lines
    continue
  }
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    error "activity line not understood: $line"
  }
  dict set activity [subst -nocommands -novariables $name] [list $rate $duty]
}
close $file
set entries [dict size $activity]
if {!$entries} {
  error "no activity in $::env(POWER_ACTIVITY)"
}

# ANNOTATION
# The file joins hierarchy and pin with dots and carries no escapes. Rates
# are in transitions per second, so the densities are given per nanosecond.
# Clock ports keep the activity of their clocks, as the timer allows no
# other.
set_cmd_units -time ns
proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [activity_name $source]
  }
}

set used [dict create]
set set_ports 0
set set_pins 0
set clock_ports 0
set output_ports 0
foreach port [get_ports *] {
  set name [activity_name $port]
  if {![dict exists $activity $name]} {
    continue
  }
  dict set used $name 1
  if {$name in $clock_sources} {
    incr clock_ports
  } elseif {[get_property $port direction] ne "input"} {
    incr output_ports
  } else {
    lassign [dict get $activity $name] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    incr set_ports
  }
}

set unannotated 0
foreach pin [get_pins -hierarchical *] {
  set name [activity_name $pin]
  if {![dict exists $activity $name]} {
    if {[get_property $pin direction] ni {power ground}} {
      incr unannotated
    }
    continue
  }
  dict set used $name 1
  lassign [dict get $activity $name] rate duty
  set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
  incr set_pins
}

set missing [expr {$entries - [dict size $used]}]
set missing_share [expr {100.0 * $missing / $entries}]
report "power $corner"
report [format "activity: %d entries, %d pins and %d input ports set, %d clock ports from their clocks,\
  %d output ports left to their drivers, %d entries matched nothing (%.2f%%), %d other lines skipped" \
  $entries $set_pins $set_ports $clock_ports $output_ports $missing $missing_share $other_lines]
report "pins of the design without an entry: $unannotated"
set shown 0
dict for {name value} $activity {
  if {![dict exists $used $name] && [incr shown] <= 10} {
    report "  not found: $name"
  }
}
if {$missing_share > 5.0} {
  close $out
  file delete $::env(POWER_OUT)
  puts "FAIL power $corner: [format %.2f $missing_share]% of the activity entries match no pin or port"
  exit 1
}

# POWER
# Every leaf instance once, the macros, each Vt and the fill, decap and tap
# cells apart.
set totals [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
set leakage [dict create L 0.0 R 0.0 SL 0.0 macro 0.0 fill 0.0]
set counts [dict create L 0 R 0 SL 0 macro 0 fill 0]
set macro_total 0.0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak total
  foreach key {internal switching leakage total} value [list $internal $switching $leak $total] {
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    set class fill
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
    set class $vt
  } elseif {[[[ord::get_db] findMaster $cell] isBlock]} {
    set class macro
    set macro_total [expr {$macro_total + $total}]
  } else {
    error "no Vt class for $cell ([get_full_name $inst])"
  }
  dict set leakage $class [expr {[dict get $leakage $class] + $leak}]
  dict incr counts $class
}

report ""
report [format "%-22s %10s" "" "mW"]
foreach key {total internal switching leakage} {
  report [format "%-22s %10.3f" $key [expr {[dict get $totals $key] * 1e3}]]
}
report [format "%-22s %10.3f" "macros, all parts" [expr {$macro_total * 1e3}]]
report [format "%-22s %10.3f" "standard cells" [expr {([dict get $totals total] - $macro_total) * 1e3}]]
report ""
report [format "%-22s %10s %10s" "leakage by class" "cells" "mW"]
foreach class {L R SL macro fill} {
  report [format "%-22s %10d %10.4f" $class [dict get $counts $class] [expr {[dict get $leakage $class] * 1e3}]]
}
report ""
close $out

# The timer's own summary, for the log
report_power -digits 4
puts "power $corner: written to $::env(POWER_OUT)"
