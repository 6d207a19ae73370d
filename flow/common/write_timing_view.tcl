# Timing view of a level at one corner, one corner a session
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# A routed level is timed on its extracted wires and its built clock tree, so
# its port budgets count from the tree's mean arrival. The parasitics are read
# again after the constraints, because a load that an SDC sets after them is
# not timed until they are.
if { [info exists ::env(VIEW_SPEF)] } {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
