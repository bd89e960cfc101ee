read_db $::env(HANDOFF_ODB)

# Every layer that carries a shape inside the die is blocked whole, since the die is filled.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUTPUT)
