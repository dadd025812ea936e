read_db $::env(INPUT_DB)
set_thread_count $::env(NUM_CORES)
file mkdir $::env(SPEF_DIR)

# The kit's rules hold one model, so every corner is extracted from it, and a file is still
# written for each corner that the flat timing reads.
foreach corner $::env(SPEF_CORNERS) {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_DIR)/$corner.spef
  puts "spef: $::env(SPEF_DIR)/$corner.spef"
}
