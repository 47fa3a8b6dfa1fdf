# The hand-off timing session in OpenROAD with the abstracts read first
# Sign-off's helper leaves the macros out of the mean clock arrival only where it finds them in a database,
# as in sign-off's own session. In plain OpenSTA it counts their clock pins as well, which at 1.2 GHz puts
# another register nearest the mean and moves the port budgets by 2.1 ps.
source $::env(FLOW_DIR)/settings.tcl
source [file dirname [info script]]/handoff_libs.tcl
handoff_read_lefs
source [file dirname [info script]]/handoff_timing.tcl
