# ECO on the routed design in one mode: repair on extracted wires, legalize the changed cells, reroute
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reroute.tcl

read_db $::env(IN_DB)
set mode $::env(ECO_MODE)

# Parasitics
# The port budgets take their reference register from the clock arrivals when the SDC is read, so
# the wires are extracted first, as sign-off reads its SPEF first. Read before them, the reference
# came out up to 10 ps off sign-off's at the input ports (run 014).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_ECO)
set_propagated_clock [all_clocks]

set out $::env(OUT_DIR)
set reports $out/reports
file delete -force $reports
file mkdir $reports
set block [ord::get_db_block]

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_before.rpt

# Cells before the ECO
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Port buffers
# Every input port must meet a buffer before any logic. A setup repair may take out the buffer that
# placement put at a timed input (core_rst_n, timed through its synchronizer's scan bypass, lost its
# buffer at 1.2 GHz), so a buffer goes back in beside such a pin.
set port_buffer_cell BUFx2_ASAP7_75t_L
set core_box [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set logic [lmap iterm [[$bterm getNet] getITerms] {
    expr {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
  }]
  if {![llength $logic]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax]) / double([$block getDbUnitsPerMicron])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax]) / double([$block getDbUnitsPerMicron])}]
  puts "port [$bterm getName] meets [llength $logic] pins of logic, a buffer is put in at $x $y"
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer_cell -location [list $x $y] \
    -buffer_name [$bterm getName]_port -net_name [$bterm getName]_port
}

# Repairs run only where something misses, because a hold repair on a clean design still pads
# every end that meets hold narrowly.
repair_design
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
set margin [dict get $eco_hold_margin $mode]
if {[worst_slack -min] < $margin} {
  repair_timing -hold -hold_margin $margin {*}$hold_repair_options
}

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} { lappend changed $inst }
}
puts "ECO cells new or resized: [llength $changed]"
legalize_alone $changed

# Wires of the nets on changed cells are routed again
set touched [add_signal_nets {} $changed]
puts "ECO nets rerouted: [dict size $touched]"
reroute_nets [dict values $touched]
set markers [route_and_fill $reports]

source $::env(FLOW_DIR)/write_views.tcl

# The views stay for a look, but a layout with markers stops the flow.
if {$markers} { error "$markers routing markers left, see $reports/drc.rpt" }
