# SLVT cells with slack to spare become LVT, before the database is kept
source [file join [file dirname [file normalize [info script]]] vt_recover.tcl]

# The database is written before the flow's check for open nets, so that a
# route that fails the stage can still be read.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
