# LIBRARIES
# Slow corner of every threshold; the first file sets the time unit, so the
# macros come last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
foreach pattern $::env(SYNTH_DONT_USE) {
  set_dont_use $pattern
}
set_thread_count $::env(SYNTH_THREADS)

# DESIGN RULES
# Registers keep their names and values so that the equivalence check and the
# sign-off's register checks can pair them with the RTL.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# A configuration's defines (the lane count), none for the released one.
set defines {}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}] {
  lappend defines -define $define
}
read_rtl -top $::env(SYNTH_TOP) {*}$defines {*}$::env(SYNTH_RTL)
# The constraints source sign-off's own procedures, which lie outside their folder.
read_sdc -read_dir $::env(SYNTH_SDC_INCLUDES) $::env(SYNTH_SDC)

# The inner stages guide the equivalence check.
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
