read_db $::env(ODB_FILE)

# Every layer in use comes out blocked over the whole die. The obstructions
# are drawn again from the outline and the pins afterwards.
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
