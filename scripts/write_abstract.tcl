read_db $::env(ODB_FILE)

# Every layer in use comes out blocked over the whole die. The obstructions
# are drawn again from the outline and the pins afterwards.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# OUTLINE
# The LEF carries only the bounding square, so the die and the hard placement
# blockages, which cut the notch out of it, go to a file beside it.
set block [ord::get_db_block]
set outline [open [file rootname $::env(LEF_FILE)].outline w]
puts $outline "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $outline "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    puts $outline "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $outline
