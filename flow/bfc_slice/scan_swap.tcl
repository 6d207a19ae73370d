# Scan flops in place of the plain flops, before placement sizes anything
source $::env(SCAN_SCRIPT)

set swapped [scan_swap_flops scan_en {}]
set gates [scan_check_gates scan_en]
puts "Scan: [llength $swapped] flops swapped, $gates clock gates on scan_en"

# The swap makes new instances, so the exceptions that name the crossing
# registers lost their objects. Reading the constraints again restores them.
read_sdc $::env(SLICE_SDC)

# The router's settings, kept in the database from here on: the port
# buffers that the first placement inserts stay (sign-off's electrical check
# found key_valid[4] unbuffered in slice-route-13).
source [file join [file dirname [file normalize [info script]]] router_settings.tcl]
