# Timing of a placed level at the slow corner, with placement parasitics
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
foreach sdc $::env(LAYOUT_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
