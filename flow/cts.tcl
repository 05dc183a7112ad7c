# WIRE VALUES
source $::env(WIRE_RC_TCL)

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of their flops. Their clock pins leave the clock net for the build and
# join the register tree's leaves afterwards (flow/cts_post.tcl).
global macro_clock_pins
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match *clk [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held back from the tree"
