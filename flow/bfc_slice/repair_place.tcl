# Setup repair before legalization, with the slice's router settings
set slice_dir [file dirname [file normalize [info script]]]
source [file join $slice_dir router_settings.tcl]
source [file join $slice_dir .. common repair_place.tcl]
