# Port timing of the hand-off at one corner in one mode, from the routed netlist or from the block's Liberty view
# sta -exit scripts/handoff_ports.tcl, with FLOW_DIR, HANDOFF_DIR, MODE, CORNER, VIEW (netlist or liberty), POINT
# (sdc or between), SLEWS (from scripts/handoff_timing.tcl) and OUT set; NETLIST and SPEF give the netlist and its
# parasitics where they are not the hand-off's own (pmi_engine.v and pmi_engine_CORNER.spef in HANDOFF_DIR).
#
# At the point 'sdc' the inputs take the slews that the SDC's drivers give on the routed netlist and the outputs the
# SDC's loads. At 'between' every input, clocks included, takes one slew and every output one load that lie
# between the views' table indices, so that their interpolation is judged too.
source $::env(FLOW_DIR)/settings.tcl
source [file dirname [info script]]/handoff_libs.tcl
source [file dirname [info script]]/pulse_width.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set view $::env(VIEW)
set point $::env(POINT)
set between_slew 30
set between_load 8
if {$point ni {sdc between}} { error "POINT is '$point', not sdc or between" }

read_corner_libraries $corner $handoff/lib


# The block, or a top that holds only its Liberty cell, with the block's ports as its own
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$handoff/pmi_engine.v"}]
if {$view eq "netlist"} {
  read_checked read_verilog $netlist
  read_checked link_design pmi_engine
  read_checked read_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$handoff/pmi_engine_$corner.spef"}]
} elseif {$view eq "liberty"} {
  set model [expr {$mode eq "func" ? "$handoff/pmi_engine_$corner.lib" : "$handoff/pmi_engine_${mode}_$corner.lib"}]
  read_liberty_top $netlist $model $::env(OUT).v
} else {
  error "VIEW is '$view', not netlist or liberty"
}

# The mode's hand-off SDC with its budgets counted from the clock ports, since a Liberty view holds no register
# to refer to. The drivers give way to the slews that they give on the routed netlist, because a view sees only
# the lumped load of its pins. Both views read the same text.
set inputs [llength [get_ports -filter "direction == input" *]]
set extra {}
if {$point eq "sdc"} {
  set slews_file [open $::env(SLEWS)]
  set given 0
  foreach line [split [string trim [read $slews_file]] "\n"] {
    if {[llength [split $line "\t"]] != 5} { error "$::env(SLEWS): '$line'" }
    lassign [split $line "\t"] port max_rise max_fall min_rise min_fall
    append extra "set_input_transition -max -rise $max_rise \[get_ports {$port}\]\n"
    append extra "set_input_transition -max -fall $max_fall \[get_ports {$port}\]\n"
    append extra "set_input_transition -min -rise $min_rise \[get_ports {$port}\]\n"
    append extra "set_input_transition -min -fall $min_fall \[get_ports {$port}\]\n"
    incr given
  }
  close $slews_file
  if {$given != $inputs} { error "$::env(SLEWS) gives $given input slews for $inputs inputs" }
} else {
  append extra "set_input_transition $between_slew \[all_inputs\]\n"
  append extra "set_load $between_load \[all_outputs\]\n"
}
read_port_budget_sdc $handoff/pmi_engine_${mode}_$corner.sdc $::env(OUT).sdc $extra

# Analysis as sign-off makes it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slack of each port and edge against each clock, in ns. Every endpoint of an input is read, since the ends
# of a set_max_delay share one path group whatever their clock. A pin of the Liberty cell is one endpoint with a
# check for each clock, so its paths are read a hundred to an endpoint.
set out [open $::env(OUT) w]
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set per_endpoint [expr {$view eq "liberty" ? 100 : 1}]
set found 0
foreach port_object [get_ports *] {
  set port [get_full_name $port_object]
  set direction [get_property $port_object direction]
  if {$port in $clock_ports} continue
  foreach side {max min} check {setup hold} {
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -path_delay $side -${edge}_from $port_object -group_path_count 1000000 -endpoint_path_count $per_endpoint]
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

# Pulse-width slack of each clock and sense, at the registers of the netlist or at the clock pin of the view
foreach clock [get_clocks *] {
  set clock [get_full_name $clock]
  foreach port [lmap source [get_property [get_clocks $clock] sources] { get_full_name $source }] {
    set pins [expr {$view eq "netlist" ? [all_registers -clock [get_clocks $clock] -clock_pins] : [get_pins u_block/$port]}]
    foreach {sense figures} [pulse_width_slacks $pins $clock] {
      puts $out [format "width\tclock\t%s\t%s\t%s\t%.6f" $port $sense $clock [expr {[lindex $figures 0] * 1e-3}]]
      incr found
    }
  }
}
close $out
puts "port figures: $found"
if {!$found} { error "no port of the $mode mode is timed at $corner" }
