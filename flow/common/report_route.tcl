# Routing figures of a level: overflow, DRC markers, antennas and wires
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set level [$block getName]

# Congestion and DRC markers, counted from the reports of the global and
# detailed route. The routers write an empty report when there is nothing to
# tell, so a missing one is an error, and so is a line that belongs to no
# marker.
proc count_markers { path } {
  if { ![file exists $path] } {
    error "no report at $path"
  }
  set count 0
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^violation type} $line] } {
      incr count
    } elseif { $line ne "" && ![regexp {^\s} $line] } {
      close $file
      error "unread line in $path: $line"
    }
  }
  close $file
  return $count
}
puts "global route congestion markers: [count_markers $::env(ROUTE_CONGESTION)]"
set markers [count_markers $::env(ROUTE_DRC)]
puts "router DRC markers: $markers"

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

# verdict
# The global route's overflow is left unjudged, since the detailed router
# clears it. Router markers, open nets and antennas fail the level unless
# signoff/pending lists its routing check (LEVEL:routing or
# LEVEL:routing:ITEM).
set excuse ""
set file [open $::env(ROUTE_PENDING)]
while { [gets $file line] >= 0 } {
  if { ![regexp {^(\S+)} $line -> key] } {
    continue
  }
  lassign [split $key :] name check
  if { $check eq "routing" && [string match $name $level] } {
    set excuse $line
  }
}
close $file

set figures "$markers router DRC markers, $unrouted unrouted nets, $antennas antenna violations"
if { $markers == 0 && $unrouted == 0 && $antennas == 0 } {
  puts "route $level: $figures: pass"
} elseif { $excuse ne "" } {
  puts "listed in $::env(ROUTE_PENDING): $excuse"
  puts "route $level: $figures, listed as open: pass"
} else {
  puts "route $level: $figures: FAIL"
  exit 1
}
