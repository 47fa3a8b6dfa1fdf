# Parasitics of the final layout as sign-off extracts them: openroad -exit scripts/handoff_extract.tcl,
# with FLOW_DIR, MACRO_LEF_DIR, LAYOUT_DEF and SPEF set
source $::env(FLOW_DIR)/settings.tcl
source [file dirname [info script]]/handoff_libs.tcl
handoff_read_lefs
read_def $::env(LAYOUT_DEF)

# The technology LEF gives the cuts no resistance. The platform's values are set on the layers
# before extraction, as sign-off does; set_layer_rc needs the library's units first.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
source $platform_dir/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} { puts "cut [$layer getName]: [format %.1f [$layer getResistance]] ohm" }
}

# One set of rules serves every corner on ASAP7.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
