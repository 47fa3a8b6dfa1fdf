# Global route, antenna check and timing repair on the global routes
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set reports $::env(OUT_DIR)/reports
file delete -force $reports
file mkdir $reports

# Layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports/congestion.rpt -verbose

# Overflow
proc overflow {file} {
  if {![file exists $file]} { return 0 }
  set report [open $file]
  set count [regexp -all {violation type} [read $report]]
  close $report
  return $count
}
if {[overflow $reports/congestion.rpt]} { error "global route overflow: [overflow $reports/congestion.rpt] gcell edges" }

# Antennas
# Repair runs only where the technology has antenna rules; ASAP7's LEF has none.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { incr antenna_layers }
}
if {$antenna_layers} {
  repair_antennas -ratio_margin 10
  check_antennas -report_file $reports/antenna.rpt
} else {
  puts "antenna rules: none in the technology, no repair"
}

# Timing repair on the global routes, at both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
# Stream inputs left to the ECO
# Their nets are held through this hold repair, so that the ECO pads the beat registers' inputs once, on
# extracted wires and at its own margin. Padded here to 10 ps and up to a buffer's step beyond, they kept
# 17 ps at the median at sign-off, where 8 would do (run 017).
set stream_nets [stream_input_nets]
foreach net $stream_nets { $net setDoNotTouch 1 }
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
foreach net $stream_nets { $net setDoNotTouch 0 }
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
if {[overflow $reports/congestion_repaired.rpt]} { error "global route overflow after repair" }

# Reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew > $reports/skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format summary > $reports/setup_summary.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format summary > $reports/hold_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

write_db $::env(OUT_DIR)/5_1_grt.odb
write_def $::env(OUT_DIR)/5_1_grt.def
