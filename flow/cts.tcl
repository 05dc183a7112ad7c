# WIRE VALUES
source $::env(WIRE_RC_TCL)

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of their flops. Their clock pins leave the clock net for the build and
# join the register tree's leaves afterwards (flow/cts_post.tcl). A macro
# clock behind its own clock gate is held back at the gate's clock pin, so
# that the gate takes the place of the macro's buffer.
global macro_clock_pins
set macro_clock_pins {}
set held_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match *clk [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      if {[lsearch -exact $held_gates [$gate getName]] >= 0} {
        continue
      }
      set gate_clock [$gate findITerm CLK]
      lappend macro_clock_pins [list [$gate getName] CLK [[$gate_clock getNet] getName] [$inst getName]]
      lappend held_gates [$gate getName]
      $gate_clock disconnect
      continue
    }
    lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$inst getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held back from the tree, [llength $held_gates] of them at clock gates"
