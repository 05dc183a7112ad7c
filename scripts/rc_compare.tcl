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
}
close $summary
puts "rc_compare: wrote $out/timing.tsv"
