# DESIGN
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# CONSTRAINTS
# Read as sign-off reads them, but before the clock tree is known, so that
# at_mean_arrival gives the bare clock. The reference pins go in afterwards.
set ::env(SIGNOFF_MODE) 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
