# TABLE POINTS
# The zero slew of the SDC's undriven ports is a point of every table, so
# that a top with that setting reads the models without interpolation.
set clock_slews {0 20 40 80}
set data_slews {0 10 20 40 80 160 320}

proc measure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) >= 1e6} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}
