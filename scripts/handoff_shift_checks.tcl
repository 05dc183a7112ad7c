# SHIFT CHECKS
# The setup and hold arcs of the inputs that only the shift mode times, for
# the functional session's model writer: one row a table value, with port,
# clock, check, edge, data slew, clock slew and the value in ps. They are
# measured as the model writer measures every other input.
source [file join [file dirname [info script]] handoff_tables.tcl]

set clock_names {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_names [get_full_name $port]
  }
}
set clock_ports [get_ports $clock_names]
set ports [get_ports $::env(HANDOFF_SHIFT_PORTS)]
if {[llength $ports] != [llength $::env(HANDOFF_SHIFT_PORTS)]} {
  error "[llength $ports] of the ports $::env(HANDOFF_SHIFT_PORTS) found"
}
set_clock_uncertainty 0 [all_clocks]

# The arcs relate to the clock of the port's input delay, which must be one.
# Paths into the other clock's registers count against that clock's edge.
set port_clock {}
foreach port $ports {
  set clocks [lsort -unique [lmap end [find_timing_paths -from $port -path_delay min_max \
    -group_path_count 100000 -endpoint_path_count 1] { get_name [get_property $end startpoint_clock] }]]
  if {[llength $clocks] != 1} {
    error "[get_full_name $port] is launched by [llength $clocks] clocks in this mode: $clocks"
  }
  dict set port_clock [get_full_name $port] [lindex $clocks 0]
}

set out [open $::env(HANDOFF_SHIFT_CHECKS) w]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $ports
    dict for {name clock} $port_clock {
      set pin [sta::get_port_pin [get_ports $name]]
      set period [get_property [get_clocks $clock] period]
      foreach rf {rise fall} {
        set setup [expr {$period - [measure $pin arrival_max_$rf] - [measure $pin slack_max_$rf]}]
        set hold [expr {[measure $pin arrival_min_$rf] - [measure $pin slack_min_$rf]}]
        foreach {check value} [list setup $setup hold $hold] {
          puts $out [join [list $name $clock $check $rf $data_slew $clock_slew [format %.6f $value]] \t]
        }
      }
    }
  }
}
close $out
