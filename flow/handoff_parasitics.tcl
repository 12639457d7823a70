# the database keeps the flow's layer and via resistances; the platform's resistance script
# would read its values in the units of a Liberty library, and none is loaded here
read_db $::env(HANDOFF_ODB)

# the kit's extraction rules hold one model only, so the maximum, nominal and minimum
# parasitics are the same extraction, written once for each corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
foreach spef $::env(HANDOFF_SPEFS) {
  write_spef $spef
}
