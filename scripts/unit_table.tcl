# Cells, registers, clock gates and cell area of a synthesized netlist by
# unit: each lane's units, the rate crossbars and the shared units. Writes a
# tab-separated table to UNIT_OUT. Registers, clock gates and macros keep
# their hierarchical names; the flattened logic does not, so each logic cell
# counts for the unit of the nearest register, gate or macro that its output
# reaches (a breadth-first walk backward from all of them at once). Logic
# that reaches only output ports counts for "ports". This is an estimate.
foreach lef $::env(UNIT_LEFS) {
  read_lef $lef
}
read_verilog $::env(UNIT_NETLIST)
link_design $::env(UNIT_TOP)

proc unit_of_name {name} {
  if {[regexp {^gen_lane\[\d+\]\.u_lane\.(u_[a-z0-9_]+)} $name -> part]} {
    regexp {^gen_lane\[(\d+)\]} $name -> lane
    return "lane $lane $part"
  } elseif {[regexp {^gen_lane\[(\d+)\]} $name -> lane]} {
    return "lane $lane (other)"
  } elseif {[regexp {^(u_[a-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return ""
}

# The walk: a level at a time from every named endpoint.
set owner [dict create]
set front {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "BLOCK" || [$master isSequential] || [string match ICG* [$master getName]]} {
    set unit [unit_of_name [string map {\\ {}} [$inst getName]]]
    if {$unit eq ""} {
      set unit "top registers"
    }
    dict set owner $inst $unit
    lappend front [list $inst $unit]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] == "OUTPUT" && [$bterm getNet] != "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && ![dict exists $owner [$iterm getInst]]} {
        dict set owner [$iterm getInst] ports
        lappend front [list [$iterm getInst] ports]
      }
    }
  }
}
while {[llength $front]} {
  set next {}
  foreach pair $front {
    lassign $pair inst unit
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $owner $source]} {
          continue
        }
        dict set owner $source $unit
        lappend next [list $source $unit]
      }
    }
  }
  set front $next
}

set table [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $owner $inst]} {
    set unit [dict get $owner $inst]
  } else {
    set unit "unreached"
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set kind cells
  if {[$master getType] == "BLOCK"} {
    set kind macros
  }
  dict incr table $unit
  foreach key {cells registers gates area macros macro_area} {
    if {![dict exists $table "$unit,$key"]} {
      dict set table "$unit,$key" 0
    }
  }
  if {$kind == "macros"} {
    dict incr table "$unit,macros"
    dict set table "$unit,macro_area" [expr {[dict get $table "$unit,macro_area"] + $area}]
    continue
  }
  dict incr table "$unit,cells"
  dict set table "$unit,area" [expr {[dict get $table "$unit,area"] + $area}]
  if {[string match ICG* [$master getName]]} {
    dict incr table "$unit,gates"
  } elseif {[$master isSequential]} {
    dict incr table "$unit,registers"
  }
}
set out [open $::env(UNIT_OUT) w]
puts $out "unit\tcells\tregisters\tclock_gates\tcell_area_um2\tmacros\tmacro_area_um2"
foreach unit [lsort -dictionary [lsort -unique [lmap key [dict keys $table] {lindex [split $key ,] 0}]]] {
  puts $out [format "%s\t%d\t%d\t%d\t%.1f\t%d\t%.1f" $unit [dict get $table "$unit,cells"] \
    [dict get $table "$unit,registers"] [dict get $table "$unit,gates"] [dict get $table "$unit,area"] \
    [dict get $table "$unit,macros"] [dict get $table "$unit,macro_area"]]
}
close $out
