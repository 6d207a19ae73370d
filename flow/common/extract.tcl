# Parasitics of a routed level, one SPEF a corner
read_db $::env(LAYOUT_DB)

# The kit has one set of extraction rules, so each corner takes model 0.
foreach corner $::env(CORNERS) {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(LAYOUT_SPEF)_$corner.spef
}
