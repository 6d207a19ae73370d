# Placed paths across the tile boundary and in the broadcast stage, at the
# slow corner with placement parasitics
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
foreach sdc $::env(LAYOUT_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst endpoints of each group of tile pins
set groups {
  "keys, transport register to the tiles"      {-to u_tile*/key_*}
  "push records, tiles to the allocator"       {-through u_tile*/req_push_*}
  "pops, allocator to the tiles"               {-to u_tile*/req_pop}
  "requests, launch to broadcast register"     {-through u_tile*/req_data*}
  "broadcast, register to the bank input"      {-to u_tile*/bank_*}
  "results, tiles to the result transport"     {-through u_tile*/res_*}
  "table port, engine to the tiles"            {-to u_tile*/cfg_*}
  "table port, read data to the engine"        {-through {u_tile*/cfg_rdata* u_tile*/cfg_init_done}}
  "core reset to the tiles"                    {-to u_tile*/rst_core_n}
}
foreach {label options} $groups {
  puts "\n== $label"
  set pins {}
  foreach {option pattern} $options {
    lappend pins $option [get_pins $pattern]
  }
  report_checks -path_delay max {*}$pins -group_path_count 5 -format end -digits 1
}

# the worst path of each half of the broadcast stage in full
puts "\n== launch register to broadcast register, worst path"
report_checks -path_delay max -through [get_pins u_tile*/req_data*] -fields {fanout cap slew} -digits 1
puts "\n== broadcast register to bank input, worst path"
report_checks -path_delay max -to [get_pins u_tile*/bank_req*] -fields {fanout cap slew} -digits 1

# Hops of the broadcast stage, from the middle of each lane's broadcast
# register to the middle of each tile's bank pins, along x and y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getName] eq "bfc_tile" && [regexp {(\d+)\D*$} $name -> lane] } {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if { [string match {bank_req*} [[$iterm getMTerm] getName]] } {
        lassign [$iterm getAvgXY] found px py
        set x [expr { $x + $px }]
        set y [expr { $y + $py }]
        incr count
      }
    }
    set bank($lane) [list [expr { $x / $count / $dbu }] [expr { $y / $count / $dbu }]]
  } elseif { [regexp {u_request_crossbar\.g_lane\\?\[(\d+)\\?\]\.held_} $name -> lane] } {
    lassign [$inst getLocation] px py
    lappend registers($lane) [list [expr { $px / double($dbu) }] [expr { $py / double($dbu) }]]
  }
}
puts "\n== broadcast hops (um), register centre to each tile's bank pins"
puts [format "%-5s %-18s %8s %8s" lane register longest "to tile"]
foreach lane [lsort -integer [array names registers]] {
  set x 0
  set y 0
  foreach point $registers($lane) {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  set x [expr { $x / [llength $registers($lane)] }]
  set y [expr { $y / [llength $registers($lane)] }]
  set longest 0
  set far ""
  foreach tile [array names bank] {
    lassign $bank($tile) bx by
    set hop [expr { abs($bx - $x) + abs($by - $y) }]
    if { $hop > $longest } {
      set longest $hop
      set far $tile
    }
  }
  puts [format "%-5s (%6.1f, %6.1f)   %8.1f %8s" $lane $x $y $longest $far]
}
