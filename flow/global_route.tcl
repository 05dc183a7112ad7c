# WIRE VALUES
# The repairs after global route estimate with the fitted values too.
source $::env(WIRE_RC_TCL)

# LAYER ADJUSTMENT
# The macros obstruct M1 to M4, so over them M6 is the only horizontal layer,
# and the via stacks on the macros' M4 supply pins take some of its tracks.
# With the platform's reserve of a quarter of every layer, the column of lane
# macros in the corner square left some 200 gcell edges over capacity on M6;
# with a tenth, three edges over the lane and bank macros stayed over by one
# track. M6 carries no pin access (cell pins are on M1, macro pins on M4), so
# it keeps no reserve, and M7 a tenth.
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10


# RESET BOUNDS
# rst_n gates the valid outputs directly, so the wires from its pin through
# the buffers to those gates set the reset bounds, which count from the
# clock's mean arrival. Where a configuration asks for it (RESET_BOUND_NDR in
# flow/CONFIG_route.mk), they take double width and spacing, for less
# resistance on the way across the L.
if {[info exists ::env(RESET_BOUND_NDR)] && $::env(RESET_BOUND_NDR)} {
  create_ndr -name reset_bound -width {M4:M7 *2} -spacing {M4:M7 *2}
  set nets [list [[[ord::get_db_block] findBTerm rst_n] getNet]]
  set ruled 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    assign_ndr -ndr reset_bound -net [$net getName]
    incr ruled
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  puts "global_route: $ruled nets from rst_n at double width and spacing"
}
