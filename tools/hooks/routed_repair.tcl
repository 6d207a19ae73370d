# The router's routed repair, for the slice's ECO (flow/bfc_slice/eco.tcl)
# Each round repairs setup, hold, slew and capacitance on extracted wires,
# routes and extracts again, and is undone if it made things worse. The ECO
# calls routed_repair with its margins, rules file and DRC report.
proc routed_repair { setup_margin hold_margin rules drc_report } {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $drc_report -verbose 1]
}
