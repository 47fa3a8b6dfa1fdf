# Timing of the hand-off at one corner in one mode, as an integrator reads it: sta -exit scripts/handoff_timing.tcl,
# with FLOW_DIR, HANDOFF_DIR, NETLIST, SPEF, CORNER (slow, typ or fast), MODE and OUT set. OUT gets the worst slack
# of each kind in ns and the budgets' reference registers with their clock arrivals in ns, and OUT's .slews file the input ports' slews in ps.
# With CONSTRAINTS set, the project's SDC of the mode is timed in place of the hand-off's, with its budgets
# referred by sign-off's helper in this one-corner session.
source $::env(FLOW_DIR)/settings.tcl
source [file dirname [info script]]/handoff_libs.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)

# Cells
read_corner_libraries $corner $handoff/lib

# Netlist, parasitics and constraints
read_checked read_verilog $::env(NETLIST)
read_checked link_design pmi_engine
read_checked read_spef $::env(SPEF)
if {[info exists ::env(CONSTRAINTS)]} {
  set sdc $::env(CONSTRAINTS)
  set ::clock_tree_built 1
  read_checked source $sdc
} else {
  set sdc $handoff/pmi_engine_${mode}_$corner.sdc
  read_checked read_sdc $sdc
}
report_parasitic_annotation

# Analysis as sign-off makes it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slack of each kind, ports apart
set out [open $::env(OUT) w]
foreach {side label} {max setup min hold} {
  puts $out [format "%s\tall\t%.6f" $label [expr {[sta::worst_slack_cmd $side] * 1e9}]]
  set worst {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set kind [string map {" " _} [$end check_role]]
    if {[[$end pin] is_top_level_port]} { set kind port_$kind }
    set slack [$end slack]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} { dict set worst $kind $slack }
  }
  foreach kind [lsort [dict keys $worst]] {
    puts $out [format "%s\t%s\t%.6f" $label $kind [expr {[dict get $worst $kind] * 1e9}]]
  }
}

# Budget references
set references 0
if {[info exists ::env(CONSTRAINTS)]} {
  foreach name [info globals *_edge] {
    set words [set ::$name]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
      error "$sdc: $name holds '$words', no reference register"
    }
    puts $out [format "reference\t%s\t%s\t%.6f" [lindex $words 1] [get_full_name [lindex $words 3]] \
      [expr {[get_property [lindex $words 3] arrival_max_rise] * 1e-3}]]
    incr references
  }
} else {
  set sdc_file [open $sdc]
  set sdc_text [read $sdc_file]
  close $sdc_file
  foreach {line variable pin} [regexp -all -inline -line {^set\s+(\w+_reference)\s+\[get_pins\s+\{([^\}]+)\}\]$} $sdc_text] {
    set clocks [lsort -unique [lmap {use clock} [regexp -all -inline "\\-clock\\s+(\\w+)\\s+-reference_pin\\s+\\\$$variable\\M" $sdc_text] { set clock }]]
    if {[llength $clocks] != 1} { error "$sdc: \$$variable serves the clocks '$clocks', not one" }
    puts $out [format "reference\t%s\t%s\t%.6f" $clocks $pin [expr {[get_property [get_pins $pin] arrival_max_rise] * 1e-3}]]
    incr references
  }
}
if {!$references} { error "$sdc names no reference register" }
close $out

# Input slews that the SDC's drivers give
set slews [open [file rootname $::env(OUT)].slews w]
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  puts $slews [join [list [get_full_name $port] {*}[lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    format %.4f [get_property $port $property]
  }]] "\t"]
}
close $slews
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
