# Router settings of the slice's own, sourced after pnr_settings.tcl where the
# slice's hooks start repairs (placement, clock tree, global route)

# laypnr's repairs buffer nets that run into or over hardened blocks against
# crosstalk (RSZ-9972, "net(s) into or over blocks that need sharper edges"),
# which no limit of the sign-off asks for. Over the tiles that took 116,618
# buffers in the repair after global routing of slice-route-9, and strung the
# broadcast hops with a repeater every 10 to 20 um. The cures are off.
set_signoff_parts -noise_cures 0

# Setup repair at high effort: more rounds, and placement again on new logic.
# Not kept in the database, so it is set in each step's session.
set_effort high

# Setup repair also closes the ends that are within reach where the worst
# cannot meet.
set_opt_config -close_reachable 1
