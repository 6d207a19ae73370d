# SLVT cells with slack to spare become LVT, before the database is kept
source [file join [file dirname [file normalize [info script]]] vt_recover.tcl]

# Keep the routed database even where nets are left open, so that the final
# stage, the GDS and the sign-off can show every kind of violation.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
