# RESET ARCS
# Each reset's latest and earliest delay from its pin to every output that
# it reaches, in ps: what a top that times the block by its models follows,
# under its own reading of the reset's bound. The paths are found from the
# reset's pin, each output's worst, so that no other input's path hides them.
# The constraints hold the resets' hold false; it is lifted to find the
# earliest delays and set again. Returns a dict of {reset output side} to
# the delay.
proc reset_arcs {resets} {
  set arcs {}
  foreach reset $resets {
    set port [get_ports $reset]
    unset_path_exceptions -hold -from $port
    foreach side {max min} {
      foreach end [find_timing_paths -from $port -to [all_outputs] -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1] {
        set path [$end path]
        set delay [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
        dict set arcs [list $reset [string map {\\ {}} [get_full_name [$end pin]]] $side] $delay
      }
    }
    set_false_path -hold -from $port
  }
  return $arcs
}
