read_db $::env(HANDOFF_ODB)

# every layer that the block uses is closed over the whole outline, so the chip routes to the
# pins alone and never through the block
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
