# Port timing of the hand-off at one corner in one mode, from the routed netlist or from the block's Liberty view
# sta -exit scripts/handoff_ports.tcl, with FLOW_DIR, HANDOFF_DIR, MODE, CORNER, VIEW (netlist or liberty), SLEWS
# (from scripts/handoff_timing.tcl) and OUT set
source $::env(FLOW_DIR)/settings.tcl
source [file dirname [info script]]/handoff_libs.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set view $::env(VIEW)
set tag [dict get {slow SS typ TT fast FF} $corner]

foreach lib [handoff_libraries $tag $handoff/lib] {
  read_checked read_liberty $lib
}

# The block, or a top that holds only its Liberty cell, with the block's ports as its own
set netlist_file [open $handoff/pmi_engine.v]
set netlist_head {}
while {[gets $netlist_file line] >= 0 && ![regexp {^\s*wire\s} $line]} { lappend netlist_head $line }
close $netlist_file
set declarations [lsearch -all -inline -regexp $netlist_head {^\s*(input|output)\s}]
set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
if {![llength $names]} { error "no port declarations in $handoff/pmi_engine.v" }

if {$view eq "netlist"} {
  read_checked read_verilog $handoff/pmi_engine.v
  read_checked link_design pmi_engine
  read_checked read_spef $handoff/pmi_engine_$corner.spef
} elseif {$view eq "liberty"} {
  set model [expr {$mode eq "func" ? "$handoff/pmi_engine_$corner.lib" : "$handoff/pmi_engine_${mode}_$corner.lib"}]
  read_checked read_liberty $model
  set wrapper $::env(OUT).v
  set file [open $wrapper w]
  puts $file "module pmi_engine_top ([join $names {, }]);"
  foreach line $declarations { puts $file $line }
  puts $file "  pmi_engine u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  read_checked read_verilog $wrapper
  read_checked link_design pmi_engine_top
} else {
  error "VIEW is '$view', not netlist or liberty"
}

# The mode's hand-off SDC with its budgets counted from the clock ports, since a Liberty view holds no
# register to refer to. The drivers give way to the slews that they give on the routed netlist, because
# a view sees only the lumped load of its pins. Both views read the same text.
set sdc_file [open $handoff/pmi_engine_${mode}_$corner.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set references [regexp -all -inline -line {^set\s+(\w+_reference)\s+\[get_pins\s+\{[^\}]+\}\]$} $sdc_text]
if {![llength $references]} { error "the $mode SDC at $corner names no reference register" }
if {![regexp -line {^set_driving_cell\s} $sdc_text]} { error "the $mode SDC at $corner gives no driving cell" }
set port_sdc $::env(OUT).sdc
set file [open $port_sdc w]
foreach line [split $sdc_text "\n"] {
  if {[regexp {^set\s+\w+_reference\s} $line] || [regexp {^set_driving_cell\s} $line]} continue
  puts $file [regsub -all {\s-reference_pin\s+\$\w+_reference} $line {}]
}
set slews_file [open $::env(SLEWS)]
set inputs 0
foreach line [split [string trim [read $slews_file]] "\n"] {
  if {[llength [split $line "\t"]] != 5} { error "$::env(SLEWS): '$line'" }
  lassign [split $line "\t"] port max_rise max_fall min_rise min_fall
  puts $file "set_input_transition -max -rise $max_rise \[get_ports {$port}\]"
  puts $file "set_input_transition -max -fall $max_fall \[get_ports {$port}\]"
  puts $file "set_input_transition -min -rise $min_rise \[get_ports {$port}\]"
  puts $file "set_input_transition -min -fall $min_fall \[get_ports {$port}\]"
  incr inputs
}
close $slews_file
close $file
if {$inputs != [llength [get_ports -filter "direction == input" *]]} {
  error "$::env(SLEWS) gives $inputs input slews for [llength [get_ports -filter "direction == input" *]] inputs"
}
read_checked read_sdc $port_sdc

# Analysis as sign-off makes it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slack of each port and edge against each clock, in ns
set out [open $::env(OUT) w]
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set found 0
foreach port_object [get_ports *] {
  set port [get_full_name $port_object]
  set direction [get_property $port_object direction]
  if {$port in $clock_ports} continue
  foreach side {max min} check {setup hold} {
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -path_delay $side -${edge}_from $port_object -group_path_count 100 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -path_delay $side -${edge}_to $port_object -group_path_count 100 -endpoint_path_count 1]
      }
      set worst {}
      foreach path $paths {
        set clock [get_full_name [$path target_clk]]
        set slack [$path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} { dict set worst $clock $slack }
      }
      dict for {clock slack} $worst {
        puts $out [format "%s\t%s\t%s\t%s\t%s\t%.6f" $check $direction $port $edge $clock [expr {$slack * 1e9}]]
        incr found
      }
    }
  }
}
close $out
puts "port figures: $found"
if {!$found} { error "no port of the $mode mode is timed at $corner" }
