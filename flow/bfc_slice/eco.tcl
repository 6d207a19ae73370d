# ECO on the routed slice
# The last repairs run on the routed slice's extracted wires: hold at the key
# inputs at the fast corner, slews on long nets, and the last setup misses.
# The common ECO (flow/common/eco.tcl) repairs after an incremental global
# route, whose estimates of the slice's long nets differ from their
# extraction by up to 100 ps: on slice-route-18 it found 1,077 hold misses
# down to -105 ps where the extraction had 3 at -4.3 ps, and added 11,265
# hold buffers, which cost setup (runs/slice-route-18). Here the router's
# routed repair takes each round on extracted wires, routes and extracts
# again, and undoes a round that made things worse.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] router_settings.tcl]

proc eco_extract { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

proc eco_report { title } {
  puts $title
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 3
}

define_process_corner -ext_model_index 0 X
eco_extract
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
eco_extract
eco_report "before the repair"

# The repair takes the fillers out and puts them back.
remove_fillers
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(ECO_DRC) -verbose 1]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)

eco_extract
eco_report "after the repair"
