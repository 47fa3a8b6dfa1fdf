# Placement: timing-driven global placement, scan stitching, repair and detailed placement
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)

global_placement -timing_driven -density $place_density

source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# Reports at the slow corner for setup and the fast corner for hold, with ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set reports $::env(OUT_DIR)/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format summary > $reports/setup_summary.rpt
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 10 -fields {fanout capacitance slew} > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format summary > $reports/hold_summary.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 > $reports/hold_paths.rpt
report_design_area > $reports/area.rpt

write_db $::env(OUT_DIR)/3_place.odb
write_def $::env(OUT_DIR)/3_place.def
write_verilog $::env(OUT_DIR)/3_place.v
