# Routed views of the design in $out, and the final timing on extracted wires
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells $fill_cells $out/$top.v
file copy -force $::env(SDC_FUNC) $out/${top}_func.sdc
file copy -force $::env(SDC_SHIFT) $out/${top}_shift.sdc

# Extraction
# ASAP7 has one set of extraction rules, so every corner's SPEF comes from the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $out/${top}_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/${top}_$corner.spef
}

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew > $reports/skew.rpt
report_clock_skew -hold >> $reports/skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format summary > $reports/setup_summary.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format summary > $reports/hold_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
