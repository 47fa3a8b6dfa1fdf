# Detailed route, fill and the routed views: database, DEF, netlist, SDC and SPEF
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

detailed_route -output_drc $reports/drc.rpt -verbose 1
set drc_text ""
if {[file exists $reports/drc.rpt]} {
  set drc_file [open $reports/drc.rpt]
  set drc_text [read $drc_file]
  close $drc_file
}
set markers [regexp -all {violation type} $drc_text]
puts "routing markers: $markers"

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement

source $::env(FLOW_DIR)/write_views.tcl

# The views stay for a look, but a layout with markers stops the flow.
if {$markers} { error "$markers routing markers left, see $reports/drc.rpt" }
