# Routing figures of a level: overflow, DRC markers, antennas and wires
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Congestion and DRC markers, counted from the reports of the global and
# detailed route. The routers write an empty report when there is nothing to
# tell, so a missing one is an error.
proc count_markers { path pattern } {
  if { ![file exists $path] } {
    error "no report at $path"
  }
  set count 0
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp $pattern $line] } {
      incr count
    }
  }
  close $file
  return $count
}
puts "global route congestion markers: [count_markers $::env(ROUTE_CONGESTION) {^violation type}]"
puts "router DRC markers: [count_markers $::env(ROUTE_DRC) {^violation type}]"

# antennas on the final wires
set antennas [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna violations: $antennas"

# wire length and vias of the signal nets
set dbu [$block getDbUnitsPerMicron]
set length 0
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unrouted
    }
    continue
  }
  incr length [$wire getLength]
}
puts [format "signal wire: %.0f um, unrouted nets: %d" [expr { $length / double($dbu) }] $unrouted]
