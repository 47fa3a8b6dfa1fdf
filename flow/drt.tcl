# Detailed route, fill and the routed views: database, DEF, netlist, SDC and SPEF
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reroute.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

set markers [route_and_fill $reports]

source $::env(FLOW_DIR)/write_views.tcl

# The views stay for a look, but a layout with markers stops the flow.
if {$markers} { error "$markers routing markers left, see $reports/drc.rpt" }
