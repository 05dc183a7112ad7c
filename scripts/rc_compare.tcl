# DESIGN
define_corners slow fast
foreach library $::env(CMP_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(CMP_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(CMP_ODB)
read_sdc $::env(CMP_SDC)
set_propagated_clock [all_clocks]

set out $::env(CMP_OUT)
file mkdir $out

# PARASITICS
# Either the flow's estimates from its own RC values (one SPEF for each way of
# estimating), or a finished extraction read once for each corner.
set sources {}
if {[info exists ::env(CMP_SPEF_SLOW)]} {
  read_spef -corner slow $::env(CMP_SPEF_SLOW)
  read_spef -corner fast $::env(CMP_SPEF_FAST)
  lappend sources extracted
} else {
  source $::env(CMP_RC)
  if {[info exists ::env(CMP_CLOCK_LAYER)] && $::env(CMP_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CMP_CLOCK_LAYER)
  }
  lappend sources placement global_routing
}

# CLOCK FIGURES
# Latest and mean arrival at the flops and macro clock pins of clk. A pin's
# arrival is the latest over the corners, so the figures are the slow corner's.
proc clock_figures {} {
  set late 0
  set total 0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set late [expr {max($late, $arrival)}]
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    error "rc_compare: no register clock pin of clk"
  }
  list $late [expr {$total / $count}]
}

# NAMES
# The estimates' SPEF carries no name map, so nets and instances are listed by
# the ids that it uses.
set block [ord::get_db_block]
set names [open $out/names.tsv w]
foreach net [$block getNets] {
  puts $names "net\t[$net getId]\t[$net getName]\t[$net getSigType]"
}
foreach inst [$block getInsts] {
  puts $names "inst\t[$inst getId]\t[$inst getName]\t[[$inst getMaster] getName]"
}
close $names

# MATCHED ENDPOINTS
# Slack at every endpoint of the extraction's list up to its MATCH_COUNT-th
# worst slack (ties included), found by its name, at one corner and check.
set MATCH_COUNT 500
proc write_matched {source corner check list file} {
  # An endpoint in several path groups is listed once a group: it counts
  # once, at its worst slack, as rc_compare.py counts it.
  set worst_of [dict create]
  set handle [open $list]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name slack
    if {![dict exists $worst_of $name] || $slack < [dict get $worst_of $name]} {
      dict set worst_of $name $slack
    }
  }
  close $handle
  set rows {}
  dict for {name slack} $worst_of {
    lappend rows [list $name $slack]
  }
  set rows [lsort -real -index 1 $rows]
  if {[llength $rows] < $::MATCH_COUNT} {
    error "rc_compare: only [llength $rows] endpoints in $list"
  }
  set limit [lindex $rows [expr {$::MATCH_COUNT - 1}] 1]
  set matched [open $file w]
  foreach row $rows {
    lassign $row name slack
    if {$slack > $limit} {
      break
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "rc_compare: endpoint $name of $list not found"
    }
    set worst {}
    foreach path [find_timing_paths -to $pin -path_delay $check -corner $corner -group_path_count 1 \
        -endpoint_path_count 1] {
      set value [get_property $path slack]
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
    if {$worst eq ""} {
      error "rc_compare: no $check path at $corner to $name"
    }
    puts $matched [format "%s\t%.2f" $name $worst]
  }
  close $matched
}

# TIMING
set summary [open $out/timing.tsv w]
puts $summary "source\tcorner\tcheck\tslack_ps\tendpoint\tinsertion_ps\tmean_arrival_ps"
foreach source $sources {
  if {$source ne "extracted"} {
    estimate_parasitics -$source -spef_file $out/estimate_$source.spef
  }
  foreach {corner check} {slow max fast min slow min fast max} {
    set path [lindex [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "rc_compare: no $check path at $corner"
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set figures {- -}
    if {$corner eq "slow"} {
      set figures [lmap value [clock_figures] { format %.1f $value }]
    }
    puts $summary [join [list $source $corner $check [format %.2f $slack] $endpoint {*}$figures] \t]
    report_checks -path_delay $check -corner $corner -group_path_count 5 -fields {cap slew} -digits 2 \
      > $out/paths_${source}_${corner}_$check.rpt
  }

  # The most critical endpoints, to be matched between estimate and extraction.
  foreach {corner check} {slow max fast min} {
    set endpoints [open $out/endpoints_${source}_${corner}_$check.tsv w]
    foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 3000 \
        -endpoint_path_count 1 -sort_by_slack] {
      puts $endpoints [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $endpoints
  }

  # The estimate's slack at each of the extraction's worst endpoints, which
  # its own list can leave out: an endpoint that the estimate times better
  # than its 3000th worst would otherwise drop out of the comparison unseen.
  if {$source ne "extracted" && [info exists ::env(CMP_MATCH)]} {
    foreach {corner check} {slow max fast min} {
      write_matched $source $corner $check $::env(CMP_MATCH)/endpoints_extracted_${corner}_$check.tsv \
        $out/matched_${source}_${corner}_$check.tsv
    }
  }
}
close $summary
puts "rc_compare: wrote $out/timing.tsv"
