set faults [check_wiring -verbose]
set report [open $::env(TRIAL_OUT)/wiring.rpt w]
puts $report "wiring faults: $faults"
close $report
