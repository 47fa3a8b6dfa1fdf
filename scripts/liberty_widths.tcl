# Pulse-width slack of the routed netlist's clock pins, for the Liberty view of one mode at one corner
# sta -exit scripts/liberty_widths.tcl, with FLOW_DIR, LIB_DIR, NETLIST, SPEF, SDC (the hand-off SDC of the mode and
# corner), SLEWS (the drivers' slews from scripts/handoff_timing.tcl), CORNER and OUT set.
#
# A high pulse opens on the rise at the clock port and closes on the fall, and each edge's latency follows the slew
# of its own port edge, so one clock slew cannot carry the check: at SS the driver gives core_clk 48.5 ps rising and
# 40.7 ps falling, and that split alone moves the narrowest high pulse by 2.3 ps. Each clock port is therefore swept
# over the tables' slews on one edge with the other edge at its driver's slew, and timed once at the drivers' slews.
source $::env(FLOW_DIR)/settings.tcl
source [file dirname [info script]]/handoff_libs.tcl
source [file dirname [info script]]/pulse_width.tcl

source [file dirname [info script]]/liberty_grid.tcl

read_corner_libraries $::env(CORNER) $::env(LIB_DIR)
read_checked read_verilog $::env(NETLIST)
read_checked link_design pmi_engine
read_checked read_spef $::env(SPEF)
read_port_budget_sdc $::env(SDC) $::env(OUT).sdc

# Analysis as sign-off makes it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every input at its driver's slews: port max_rise max_fall min_rise min_fall, in ps
set drive_file [open $::env(SLEWS)]
set drive {}
foreach line [split [string trim [read $drive_file]] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} { error "$::env(SLEWS): '$line'" }
  dict set drive [lindex $fields 0] [lrange $fields 1 end]
}
close $drive_file
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {![dict exists $drive $name]} { error "$::env(SLEWS) gives no slew of $name" }
  lassign [dict get $drive $name] max_rise max_fall min_rise min_fall
  set_input_transition -max -rise $max_rise $port
  set_input_transition -max -fall $max_fall $port
  set_input_transition -min -rise $min_rise $port
  set_input_transition -min -fall $min_fall $port
}

set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] [get_full_name $clock] }
}

# One edge of every clock port at SLEW, the other at its driver's
proc set_clock_edge {edge slew} {
  foreach {name clock} $::clock_ports {
    lassign [dict get $::drive $name] max_rise max_fall min_rise min_fall
    set port [get_ports $name]
    if {$edge eq "rise"} {
      set_input_transition -rise $slew $port
      set_input_transition -max -fall $max_fall $port
      set_input_transition -min -fall $min_fall $port
    } else {
      set_input_transition -fall $slew $port
      set_input_transition -max -rise $max_rise $port
      set_input_transition -min -rise $min_rise $port
    }
  }
}

set out [open $::env(OUT) w]
puts $out "grid\tslews\t[join $slews \t]"
proc record {point} {
  sta::worst_slack_cmd max
  foreach {name clock} $::clock_ports {
    foreach {sense figures} [pulse_width_slacks [all_registers -clock [get_clocks $clock] -clock_pins] $clock] {
      lassign $figures slack pin
      puts $::out "width\t$clock\t$name\t$sense\t$point\t[format %.4f $slack]\t[format %.4f [port_pulse_width $name $clock $sense]]\t$pin"
    }
  }
  flush $::out
}

# The first reading after linking is dropped, as in scripts/liberty_arcs.tcl
sta::worst_slack_cmd max
pulse_width_slacks [all_registers -clock_pins] [lindex $clock_ports 1]

record driver
foreach edge {rise fall} {
  for {set index 0} {$index < [llength $slews]} {incr index} {
    set_clock_edge $edge [lindex $slews $index]
    record $edge:$index
  }
}
close $out
puts "liberty widths: [expr {2 * [llength $slews] + 1}] points"
