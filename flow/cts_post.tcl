global macro_clock_pins
set block [ord::get_db_block]

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

# TREE NETS
# Every net of a tree from its port through buffers and inverters, with its
# polarity. Clock gates end the walk, so the leaves found are ungated.
proc tree_nets {port} {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet] 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    dict set nets $net $inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_cell $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next [expr {$inverted ^ [is_inverter $inst]}]
        }
      }
    }
  }
  return $nets
}

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  set box [[$driver getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# MACRO CLOCK PINS
# Each macro clock gets a buffer of its own beside its clock pins, or its clock
# gate moves there, fed from the net that feeds the nearest upright leaf of its
# clock's tree, so that it is clocked with the flops around it. Hung on a leaf itself, a macro's 25 fF
# pin would slow that leaf and every flop on it.
set leaves {}
dict for {net inverted} [tree_nets clk] {
  if {$inverted || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_register_pin $iterm]} {
      lappend leaves [list $net {*}[driver_location $net]]
      break
    }
  }
}
if {![llength $leaves]} {
  error "cts_post: the clk tree has no ungated leaf"
}

# A macro clock behind its own gate keeps the gate, which then stands in for
# the leaf buffer: the macro's buffer feeds it from one level further up the
# tree. The RTL's gate, ICGx1 in RVT, takes over 200 ps into a macro clock pin
# at SS, so it becomes the kit's strongest gate, whose delay is within 5 ps of
# a leaf buffer's. Hung on the tree directly, its 6 fF clock pin slowed the
# leaves beside it by up to 80 ps.
set macro_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
if {$macro_gate_master eq "NULL"} {
  error "cts_post: no ICGx8DC_ASAP7_75t_SL in the libraries"
}

set by_macro {}
foreach entry $macro_clock_pins {
  lassign $entry holder pin_name - macro_name
  dict lappend by_macro $macro_name [list $holder $pin_name]
}
set index 0
dict for {macro_name loads} $by_macro {
  set macro [$block findInst $macro_name]
  set anchor ""
  foreach iterm [$macro getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      set anchor $iterm
      break
    }
  }
  lassign [$anchor getAvgXY] - x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]

  set gates {}
  foreach load $loads {
    lassign $load holder pin_name
    set inst [$block findInst $holder]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates]} {
    set upper [$feed getFirstOutput]
    if {$upper ne "NULL" && [is_tree_cell [$upper getInst]]} {
      set feed [[[$upper getInst] findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set placed [list $buffer]
  foreach load $loads {
    lassign $load holder pin_name
    set inst [$block findInst $holder]
    if {[lsearch -exact $gates $inst] >= 0} {
      $inst swapMaster $macro_gate_master
      lappend placed $inst
    }
    [$inst findITerm $pin_name] connect $net
  }

  # The buffer and gates stand just outside the macro's pin edge; legalization finds their rows.
  set box [$macro getBBox]
  set gap [ord::microns_to_dbu 3]
  set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $gap : [$box xMax] + $gap}]
  foreach inst $placed {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "cts_post: %s on clkbuf_macro_%d through %d gates, fed from %s" $macro_name $index [llength $gates] \
    [$feed getName]]
  incr index
}
global_connect
detailed_placement

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# TRUNKS
# Nets of the tree that reach no register, clock gate or macro run at double
# width and spacing; the routing layers keep them on M6 and M7.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunks 0
foreach port {clk ring_clk} {
  dict for {net inverted} [tree_nets $port] {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    set sinks [lmap inst $loads { expr {[is_tree_cell $inst] ? [continue] : $inst} }]
    if {[llength $loads] && ![llength $sinks]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "cts_post: $trunks trunk nets at double width and spacing"
