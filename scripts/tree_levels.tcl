# Levels of the clk tree from its port to the registers, clock gates and
# macro clock pins, and the sink count at each level, from a DEF.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set levels [dict create]
set buffers [dict create]
set pending [list [[$block findBTerm clk] getNet] 0]
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net depth]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB[0-9])} $master]} {
      dict incr buffers "$depth $master"
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend pending $next [expr {$depth + 1}]
      }
    } elseif {[string match ICG* $master]} {
      dict incr levels "$depth gate"
      set next [[$inst findITerm GCLK] getNet]
      if {$next ne "NULL"} {
        lappend pending $next [expr {$depth + 1}]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      dict incr levels "$depth macro"
    } else {
      dict incr levels "$depth register"
    }
  }
}
puts "sinks by depth (buffers, inverters and gates above them)"
foreach key [lsort -dictionary [dict keys $levels]] {
  puts [format "  %-20s %6d" $key [dict get $levels $key]]
}
puts "tree cells by depth"
foreach key [lsort -dictionary [dict keys $buffers]] {
  puts [format "  %-30s %6d" $key [dict get $buffers $key]]
}
