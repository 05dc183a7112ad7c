# TABLE POINTS
# The slews are shared with the shift mode's session. The SDC's output load
# is a point of every load index too, which runs from an eighth of it to
# eight times it.
source [file join [file dirname [info script]] handoff_tables.tcl]
set sdc_load [format %.4f [expr {[sta::port_ext_pin_cap [lindex [all_outputs] 0] max] * 1e15}]]
set loads [lmap factor {0.125 0.25 0.5 1 2 4 8} { format %.4f [expr {$factor * $sdc_load}] }]

proc net_capacitance {port side} {
  set net [[[sta::get_port_pin $port] term] net]
  expr {[$net capacitance [sta::cmd_scene] $side] * 1e15}
}

# The latest or earliest arrival of each transition at a port, over the
# paths from a register or, given a reset, from that reset. The delay from
# a reset counts from its own arrival.
proc port_arrivals {pin side {reset ""}} {
  # The property brings the arrivals up to date before their paths are read
  measure $pin arrival_${side}_rise
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach rf {rise fall} {
    set iterator [$vertex path_iterator $rf $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set start [$path start_path]
      set from [$start pin]
      if {$reset eq "" ? [$from is_top_level_port] : [get_full_name $from] ne $reset} {
        continue
      }
      set value [expr {([$path arrival] - ($reset eq "" ? 0 : [$start arrival])) * 1e12}]
      if {![dict exists $arrivals $rf] || ($side eq "max" ? $value > [dict get $arrivals $rf] : $value < [dict get $arrivals $rf])} {
        dict set arrivals $rf $value
      }
    }
    $iterator finish
    if {![dict exists $arrivals $rf]} {
      error "no $side $rf arrival at [get_full_name $pin]"
    }
  }
  return $arrivals
}

# PORTS
set clock_of_port {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    dict set clock_of_port [get_full_name $port] [get_name $clock]
  }
}
set clock_ports [get_ports [dict keys $clock_of_port]]

set resets [bound_ports $::env(HANDOFF_SDC)]
set reset_ports [get_ports $resets]
set data_inputs [lmap port [all_inputs -no_clocks] {
  expr {[get_full_name $port] in $resets ? [continue] : $port}
}]
set outputs [all_outputs]

# The top adds its own uncertainty to the model's checks. The resets' hold
# is false, and it is lifted here only to measure the early delays of their
# paths to the outputs.
set_clock_uncertainty 0 [all_clocks]
foreach reset $resets {
  unset_path_exceptions -hold -from [get_ports $reset]
}

# Each data port belongs to the one clock that captures or launches every
# path through it. Ports without a path here (scan_en, held constant) get
# no arcs from this session, but may take them from the shift mode's.
set port_clock {}
foreach port $data_inputs {
  set clocks [lsort -unique [lmap end [find_timing_paths -from $port -path_delay min_max \
    -group_path_count 100000 -endpoint_path_count 1] { get_name [get_property $end endpoint_clock] }]]
  if {[llength $clocks] > 1} {
    error "[get_full_name $port] is captured by [join $clocks { and }]"
  }
  if {[llength $clocks]} {
    dict set port_clock [get_full_name $port] [lindex $clocks 0]
  }
}
set clocked_outputs {}
foreach port $outputs {
  set clocks [lsort -unique [lmap end [find_timing_paths -to $port -path_delay min_max \
    -group_path_count 20 -endpoint_path_count 20] {
    set start [get_property $end startpoint]
    expr {[$start is_top_level_port] ? [continue] : [get_name [get_property $end startpoint_clock]]}
  }]]
  if {[llength $clocks] > 1} {
    error "[get_full_name $port] is launched by [join $clocks { and }]"
  }
  if {[llength $clocks]} {
    dict set port_clock [get_full_name $port] [lindex $clocks 0]
    lappend clocked_outputs $port
  }
}

# RESET CHECKS
# The hand-off SDC bounds the resets without clock latency, so their setup
# arcs hold the path and the register's margin alone, which gives the top
# the flat slack under the same bound.
set reset_outputs {}
foreach data_slew $data_slews {
  set_input_transition $data_slew $reset_ports
  foreach reset $resets {
    set pin [sta::get_port_pin [get_ports $reset]]
    foreach rf {rise fall} {
      set start [get_property $pin arrival_max_$rf]
      if {![string is double -strict $start] || abs($start) >= 1e6} {
        continue
      }
      foreach end [find_timing_paths -${rf}_from $pin -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {[[$end pin] is_top_level_port]} {
          dict set reset_outputs $reset [get_full_name [$end pin]] {}
          continue
        }
        set clock [$end target_clk]
        if {$clock eq "NULL" || [$end check_role] ni {setup recovery}} {
          continue
        }
        set key [list $reset [get_name $clock] [$end check_role] $rf $data_slew]
        set value [expr {([$end data_arrival_time] + [$end margin]) * 1e12 - $start}]
        if {![info exists reset_check($key)] || $value > $reset_check($key)} {
          set reset_check($key) $value
        }
      }
    }
  }
}
set_input_transition 0 $reset_ports

# The sense of each reset's paths to the outputs
dict for {reset ends} $reset_outputs {
  set pin [sta::get_port_pin [get_ports $reset]]
  foreach output [dict keys $ends] {
    foreach from {rise fall} {
      foreach to {rise fall} {
        if {[llength [find_timing_paths -${from}_from $pin -${to}_to [get_ports $output] -path_delay max]]} {
          dict set reset_outputs $reset $output [expr {$from eq $to ? "positive" : "negative"}] 1
        }
      }
    }
  }
}

# OUTPUT PARASITICS
# The timer keeps a net's parasitics reduced with the port load that was set
# at the time and times a later load on that reduction, so the output nets'
# parasitics are read again, from a copy of their sections alone, after
# every load change.
set output_nets {}
foreach port $outputs {
  dict set output_nets [get_full_name [[[sta::get_port_pin $port] term] net]] 1
}
set in [open $::env(HANDOFF_SPEF)]
set header {}
while {[gets $in line] >= 0 && $line ne "*NAME_MAP"} {
  lappend header $line
}
set names {}
while {[gets $in line] >= 0 && ![string match {\*D_NET *} $line]} {
  if {[regexp {^(\*\d+) (.+)$} $line -> index name]} {
    dict set names $index $name
  }
}
set sections {}
set section {}
while {1} {
  if {[string match {\*D_NET *} $line]} {
    set net [lindex $line 1]
    set net [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
    set section [expr {[dict exists $output_nets $net] ? [list $line] : ""}]
  } elseif {[llength $section]} {
    lappend section $line
    if {$line eq "*END"} {
      lappend sections [join $section \n]
      set section {}
    }
  }
  if {[gets $in line] < 0} {
    break
  }
}
close $in
if {[llength $sections] != [dict size $output_nets]} {
  error "[llength $sections] of [dict size $output_nets] output nets in $::env(HANDOFF_SPEF)"
}
set output_spef [file join [file dirname $::env(HANDOFF_MODEL_MAX)] outputs.spef]
set out [open $output_spef w]
puts $out [join $header \n]
puts $out "*NAME_MAP"
foreach index [lsort -unique [regexp -all -inline {\*\d+} [join $sections \n]]] {
  if {[dict exists $names $index]} {
    puts $out "$index [dict get $names $index]"
  }
}
puts $out ""
puts $out [join $sections \n\n]
close $out
unset names

# LOAD SWEEP
# At the SDC's clock slew, with the SDC's load last so that the clock sweep
# starts from it.
foreach load [concat [lsearch -all -inline -not -exact $loads $sdc_load] $sdc_load] {
  set_load -pin_load $load $outputs
  read_spef $output_spef
  foreach port $clocked_outputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach side {max min} {
      dict for {rf value} [port_arrivals $pin $side] {
        set output_delay($side,$name,$rf,0,$load) $value
        set output_slew($side,$name,$rf,0,$load) [measure $pin slew_${side}_$rf]
      }
    }
  }
  foreach data_slew $data_slews {
    set_input_transition $data_slew $reset_ports
    dict for {reset ends} $reset_outputs {
      foreach output [dict keys $ends] {
        set pin [sta::get_port_pin [get_ports $output]]
        foreach side {max min} {
          dict for {rf value} [port_arrivals $pin $side $reset] {
            set reset_delay([list $reset $output $side $rf $data_slew $load]) $value
            set reset_slew([list $reset $output $side $rf $data_slew $load]) [measure $pin slew_${side}_$rf]
          }
        }
      }
    }
  }
  set_input_transition 0 $reset_ports
}

# CLOCK SWEEP
# A setup arc is the clock edge less the flat required time at the port and
# a hold arc that required time itself, with the uncertainty taken out. An
# output arc is the arrival at the port, launched at time zero; the clock
# slew moves it by the same amount at every load, so that shift is measured
# at the SDC's load and added to the load sweep.
set sinks {}
foreach clock [all_clocks] {
  dict set sinks [get_name $clock] [all_registers -clock $clock -clock_pins]
}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    dict for {name clock} $port_clock {
      set pin [sta::get_port_pin [get_ports $name]]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set period [get_property [get_clocks $clock] period]
      foreach rf {rise fall} {
        set check(setup,$name,$rf,$data_slew,$clock_slew) \
          [expr {$period - [measure $pin arrival_max_$rf] - [measure $pin slack_max_$rf]}]
        set check(hold,$name,$rf,$data_slew,$clock_slew) \
          [expr {[measure $pin arrival_min_$rf] - [measure $pin slack_min_$rf]}]
      }
    }
  }

  foreach port $clocked_outputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach side {max min} {
      dict for {rf value} [port_arrivals $pin $side] {
        set base $output_delay($side,$name,$rf,0,$sdc_load)
        if {$clock_slew == 0 && abs($value - $base) > 0.01} {
          error "$name $side $rf: $value ps at the SDC's load against $base ps in the load sweep"
        }
        set slew_shift [expr {[measure $pin slew_${side}_$rf] - $output_slew($side,$name,$rf,0,$sdc_load)}]
        foreach load $loads {
          set output_delay($side,$name,$rf,$clock_slew,$load) [expr {$output_delay($side,$name,$rf,0,$load) + $value - $base}]
          set output_slew($side,$name,$rf,$clock_slew,$load) [expr {$output_slew($side,$name,$rf,0,$load) + $slew_shift}]
        }
      }
    }
  }

  # Insertion to the registers, as the clock tree path arcs
  dict for {clock pins} $sinks {
    set fall_edge [lindex [[get_clocks $clock] waveform] 1]
    foreach side {max min} {
      foreach rf {rise fall} {
        set times [lmap pin $pins { measure $pin arrival_${side}_$rf }]
        if {$rf eq "fall"} {
          set times [lmap time $times { expr {$time - $fall_edge * 1e12} }]
        }
        set insertion($side,$clock,$rf,$clock_slew) [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      }
    }
  }
}

# SHIFT ARCS
# The inputs that the functional mode holds constant take their setup and
# hold arcs from the shift mode's session at this corner
# (HANDOFF_SHIFT_INPUTS), on the same slew points. A port with paths here
# too would get two sets of arcs, so it stops the model.
if {[info exists ::env(HANDOFF_SHIFT_INPUTS)]} {
  set stream [open $::env(HANDOFF_SHIFT_INPUTS)]
  set shift_clock {}
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] name clock type rf data_slew clock_slew value
    if {![string is double -strict $value] || $type ni {setup hold} || $rf ni {rise fall}} {
      error "line not understood in $::env(HANDOFF_SHIFT_INPUTS): $line"
    }
    if {[dict exists $port_clock $name]} {
      error "$name has paths in both modes"
    }
    dict set shift_clock $name $clock
    set check($type,$name,$rf,$data_slew,$clock_slew) $value
  }
  close $stream
  if {![dict size $shift_clock]} {
    error "no shift arcs in $::env(HANDOFF_SHIFT_INPUTS)"
  }
  dict for {name clock} $shift_clock {
    foreach type {setup hold} {
      foreach rf {rise fall} {
        foreach data_slew $data_slews {
          foreach clock_slew $clock_slews {
            if {![info exists check($type,$name,$rf,$data_slew,$clock_slew)]} {
              error "$name: no $type $rf value at $data_slew and $clock_slew ps in $::env(HANDOFF_SHIFT_INPUTS)"
            }
          }
        }
      }
    }
    dict set port_clock $name $clock
  }
}

# LIBERTY
proc row {values} {
  string cat \" [join [lmap value $values { format %.4f $value }] ", "] \"
}

proc table {out indent group template index_1 index_2 values} {
  puts $out "$indent$group\($template\) \{"
  puts $out "$indent  index_1([row $index_1]);"
  if {[llength $index_2]} {
    puts $out "$indent  index_2([row $index_2]);"
    puts $out "$indent  values([join [lmap line $values { row $line }] ", \\\n$indent         "]);"
  } else {
    puts $out "$indent  values([row $values]);"
  }
  puts $out "$indent\}"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]
set conditions [[lindex [get_libs *INVBUF*] 0] default_operating_conditions]
set pins [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]
set buses {}
foreach name $pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  }
}

foreach side {max min} {
  set out [open $::env(HANDOFF_MODEL_[string toupper $side]) w]
  puts $out [subst {library (rdoq_${corner}_$side) \{
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;
  nom_process : [format %.2f [$conditions process]];
  nom_temperature : [format %.2f [$conditions temperature]];
  nom_voltage : [format %.2f [$conditions voltage]];
  voltage_map (VDD, [format %.2f [$conditions voltage]]);
  voltage_map (VSS, 0.00);

  lu_table_template (check) \{
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1([row $data_slews]);
    index_2([row $clock_slews]);
  \}
  lu_table_template (reset_check) \{
    variable_1 : constrained_pin_transition;
    index_1([row $data_slews]);
  \}
  lu_table_template (clock_to_output) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1([row $clock_slews]);
    index_2([row $loads]);
  \}
  lu_table_template (reset_to_output) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1([row $data_slews]);
    index_2([row $loads]);
  \}
  lu_table_template (insertion) \{
    variable_1 : input_net_transition;
    index_1([row $clock_slews]);
  \}}]
  dict for {bus bits} $buses {
    puts $out [subst {  type ($bus) \{
    base_type : array;
    data_type : bit;
    bit_width : [llength $bits];
    bit_from : [tcl::mathfunc::max {*}$bits];
    bit_to : [tcl::mathfunc::min {*}$bits];
    downto : true;
  \}}]
  }
  puts $out [subst {
  cell (rdoq) \{
    area : [format %.3f $area];
    is_macro_cell : true;
    interface_timing : true;
    pg_pin (VDD) \{
      voltage_name : VDD;
      pg_type : primary_power;
    \}
    pg_pin (VSS) \{
      voltage_name : VSS;
      pg_type : primary_ground;
    \}}]

  set open_bus ""
  foreach name $pins {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set indent "    "
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      if {$bus ne $open_bus} {
        if {$open_bus ne ""} {
          puts $out "    \}"
        }
        puts $out "    bus ($bus) \{"
        puts $out "      bus_type : $bus;"
        puts $out "      direction : $direction;"
        set open_bus $bus
      }
      set indent "      "
    } elseif {$open_bus ne ""} {
      puts $out "    \}"
      set open_bus ""
    }
    puts $out "${indent}pin ($name) \{"
    puts $out "${indent}  direction : $direction;"
    if {$direction eq "input"} {
      puts $out [format "${indent}  capacitance : %.4f;" [net_capacitance $port $side]]
    }

    # Clock pins
    if {[dict exists $clock_of_port $name]} {
      set clock [dict get $clock_of_port $name]
      puts $out "${indent}  clock : true;"
      foreach {type position} {min_clock_tree_path 0 max_clock_tree_path 1} {
        puts $out "${indent}  timing () \{"
        puts $out "${indent}    timing_type : $type;"
        puts $out "${indent}    timing_sense : positive_unate;"
        foreach rf {rise fall} {
          set values [lmap clock_slew $clock_slews { lindex $insertion($side,$clock,$rf,$clock_slew) $position }]
          table $out "${indent}    " cell_$rf insertion $clock_slews {} $values
        }
        puts $out "${indent}  \}"
      }
    }

    # Data inputs
    if {[dict exists $port_clock $name] && $direction eq "input"} {
      foreach type {setup hold} {
        puts $out "${indent}  timing () \{"
        puts $out "${indent}    related_pin : \"[dict get $port_clock $name]\";"
        puts $out "${indent}    timing_type : ${type}_rising;"
        foreach rf {rise fall} {
          set values [lmap data_slew $data_slews {
            lmap clock_slew $clock_slews { set check($type,$name,$rf,$data_slew,$clock_slew) }
          }]
          table $out "${indent}    " ${rf}_constraint check $data_slews $clock_slews $values
        }
        puts $out "${indent}  \}"
      }
    }

    # Resets
    set reset_arcs {}
    foreach key [array names reset_check] {
      if {[lindex $key 0] eq $name} {
        lappend reset_arcs [lrange $key 1 2]
      }
    }
    foreach arc [lsort -unique $reset_arcs] {
      lassign $arc clock role
      puts $out "${indent}  timing () \{"
      puts $out "${indent}    related_pin : \"$clock\";"
      puts $out "${indent}    timing_type : ${role}_rising;"
      foreach rf {rise fall} {
        if {[info exists reset_check([list $name $clock $role $rf [lindex $data_slews 0]])]} {
          set values [lmap data_slew $data_slews { set reset_check([list $name $clock $role $rf $data_slew]) }]
          table $out "${indent}    " ${rf}_constraint reset_check $data_slews {} $values
        }
      }
      puts $out "${indent}  \}"
    }

    # Data outputs
    if {[dict exists $port_clock $name] && $direction eq "output"} {
      puts $out "${indent}  timing () \{"
      puts $out "${indent}    related_pin : \"[dict get $port_clock $name]\";"
      puts $out "${indent}    timing_type : rising_edge;"
      foreach rf {rise fall} {
        foreach {group source} [list cell_$rf output_delay ${rf}_transition output_slew] {
          set values [lmap clock_slew $clock_slews {
            lmap load $loads { set ${source}($side,$name,$rf,$clock_slew,$load) }
          }]
          table $out "${indent}    " $group clock_to_output $clock_slews $loads $values
        }
      }
      puts $out "${indent}  \}"
    }

    # Reset to output
    dict for {reset ends} $reset_outputs {
      if {![dict exists $ends $name]} {
        continue
      }
      set senses [dict keys [dict get $ends $name]]
      puts $out "${indent}  timing () \{"
      puts $out "${indent}    related_pin : \"$reset\";"
      puts $out "${indent}    timing_sense : [expr {[llength $senses] > 1 ? "non" : [lindex $senses 0]}]_unate;"
      puts $out "${indent}    timing_type : combinational;"
      foreach rf {rise fall} {
        foreach {group source} [list cell_$rf reset_delay ${rf}_transition reset_slew] {
          set values [lmap data_slew $data_slews {
            lmap load $loads { set ${source}([list $reset $name $side $rf $data_slew $load]) }
          }]
          table $out "${indent}    " $group reset_to_output $data_slews $loads $values
        }
      }
      puts $out "${indent}  \}"
    }
    puts $out "${indent}\}"
  }
  if {$open_bus ne ""} {
    puts $out "    \}"
  }
  puts $out "  \}"
  puts $out "\}"
  close $out
}
