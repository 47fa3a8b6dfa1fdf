# Hold slack of every timing endpoint at the fast corner, on one parasitic estimate
source $::env(FLOW_DIR)/setup.tcl

if {$corners ne "fast"} { error "hold slack wants the fast corner alone (LAYOUT_CORNERS=fast), not $corners" }
set parasitics $::env(PARASITICS)
if {$parasitics ni {placement global_route extraction signoff}} { error "unknown parasitics $parasitics" }
read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1

# Parasitics and constraints
# The port budgets take their reference register from the clock arrivals as the SDC is read. Sign-off
# and the ECO read their parasitics first, and the clock tree stage reads the SDC again after a
# placement estimate, so this script does the same. The global route stage reads the SDC before it
# routes, so its reference comes from a layout without wires.
switch $parasitics {
  signoff { read_spef $::env(SPEF) }
  extraction { extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing }
  placement {
    set ::clock_tree_built 0
    read_sdc $::env(SDC)
    estimate_parasitics -placement
    set ::clock_tree_built 1
  }
}
tee -variable sdc_log "read_sdc $::env(SDC)"
if {[regexp -line {^.*(not found|Error|ERROR).*$} $sdc_log line]} { error "read_sdc: $line" }
set_propagated_clock [all_clocks]

switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    # A routed database is routed again from its placement, as the global route stage saw it. The
    # router leaves nets that hold wires alone, so their wires go first. A database from the global
    # route stage keeps the stage's own routes.
    set wires 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
      }
    }
    if {$wires} {
      remove_fillers
      set_routing_layers -signal $signal_layers -clock $clock_layers
      foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      global_route -allow_congestion -congestion_report_file [file rootname $::env(OUT)]_congestion.rpt
    }
    puts "global route: $wires nets routed again"
    estimate_parasitics -global_routing
  }
}

# Reference registers of the port budgets
set sdc_copy [file rootname $::env(OUT)].sdc
write_sdc $sdc_copy
set sdc_file [open $sdc_copy]
set references {}
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\w+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc_file]] {
  dict set references $clock $pin
}
close $sdc_file
if {[dict size $references] != 2} { error "port budget references: found $references, want core_clk and apb_clk" }

# Pin classes
proc pin_class {pin start} {
  if {[$pin is_top_level_port]} { return output }
  set ref [get_property [$pin instance] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fake* $ref]} {
    if {[regexp {^(wd_in|wdata_in|wmask_in)} $name]} { return macro_data }
    if {[regexp {^(addr_in|raddr_in|waddr_in|ce_in|we_in|ren_in|wen_in)} $name]} { return macro_control }
  } elseif {[regexp {^(SDFH|DFF)} $ref]} {
    switch -glob $name {
      SI { return si }
      SE { return scan_enable }
      RESETN - SETN { return reset }
      D { return [expr {[$start is_top_level_port] ? "d_port" : "d_logic"}] }
    }
  } elseif {[string match ICG* $ref]} {
    return gate_enable
  }
  error "no class for [get_full_name $pin] ($ref $name)"
}

proc driver {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} { return "-" }
  set drivers [concat [get_pins -of_objects $net -filter "direction == output"] \
                      [get_ports -of_objects $net -filter "direction == input"]]
  if {[llength $drivers] != 1} { return "-" }
  return [get_full_name [lindex $drivers 0]]
}

# Worst hold path of each endpoint
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
set out [open $::env(OUT) w]
puts $out "# hold slack at FF, parasitics $parasitics, [file tail $::env(IN_DB)], [file tail $::env(SDC)]"
dict for {clock pin} $references {
  puts $out "# reference $clock $pin"
}
puts $out [join {endpoint class slack_ps arrival_ps start_arrival_ps startpoint driver path} \t]
set seen {}
set classes {}
foreach end $ends {
  set pin [$end pin]
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} { error "two paths end at $name" }
  dict set seen $name 1
  set points [get_property $end points]
  set start [get_property [lindex $points 0] pin]
  set class [pin_class $pin $start]
  dict incr classes $class
  set cells {}
  foreach point $points {
    set point_pin [get_property $point pin]
    if {[$point_pin is_top_level_port]} {
      lappend cells [get_full_name $point_pin]
    } else {
      lappend cells "[get_full_name $point_pin]:[get_property [$point_pin instance] ref_name]"
    }
  }
  puts $out [join [list $name $class [format %.3f [expr {[$end slack] * 1e12}]] \
                     [format %.3f [get_property [lindex $points end] arrival]] \
                     [format %.3f [get_property [lindex $points 0] arrival]] \
                     [get_full_name $start] [driver $pin] [join $cells " "]] \t]
}
puts $out "end\t[dict size $seen]"
close $out

# Endpoints left without a path
# The timer also lists loop breaks inside full adders (CON) and macro outputs among its endpoints;
# any other pin with a finite hold slack but no path would be a lost endpoint.
set lost 0
set loops 0
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack > 1e20} continue
  if {![$pin is_top_level_port] && [string match FA* [get_property [$pin instance] ref_name]]} {
    incr loops
    continue
  }
  puts "endpoint without a path: $name, slack $slack"
  incr lost
}
if {$lost} { error "$lost endpoints with a hold slack and no path" }

report_worst_slack -min
puts "hold slack: [dict size $seen] endpoints ([join [lmap {class count} [lsort -stride 2 $classes] { list $class $count }] {, }]),\
  $loops adder loop breaks left out, references [join [dict values $references] { }]"
