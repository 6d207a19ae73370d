# Timing repair after the clock tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only find once the tree is built, so they are read again.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] router_settings.tcl]
read_sdc $::env(SLICE_REPAIR_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# slack after the repair
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
