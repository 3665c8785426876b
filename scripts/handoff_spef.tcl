read_db $::env(HANDOFF_DB)

# The kit's extraction rules hold a single model, so every corner's file
# comes from the one extraction.
define_process_corner -ext_model_index 0 $::env(HANDOFF_RULES)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
foreach file $::env(HANDOFF_SPEF) {
  write_spef $file
}
