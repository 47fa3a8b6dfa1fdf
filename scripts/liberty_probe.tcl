# How a top reads each arc of a Liberty view: slack of every arc of MODEL on a top that holds only that cell, with
# the hand-off SDC of the mode and corner counted from the clock ports, as scripts/handoff_ports.tcl times it.
# sta -exit scripts/liberty_probe.tcl, with FLOW_DIR, LIB_DIR, NETLIST (for the ports), MODEL, SDC, CORNER and OUT set.
# scripts/write_liberty.py writes probe views whose tables all hold one value, and reads from two of them what
# slack the top gives an arc for no delay and how much it changes for each ps of the arc.
source $::env(FLOW_DIR)/settings.tcl
source [file dirname [info script]]/handoff_libs.tcl

read_corner_libraries $::env(CORNER) $::env(LIB_DIR)

read_liberty_top $::env(NETLIST) $::env(MODEL) $::env(OUT).v

read_port_budget_sdc $::env(SDC) $::env(OUT).sdc
set_input_transition 20 [all_inputs]

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] [get_full_name $clock] }
}

# The worst slack of each arc, in ps: checks at the cell's inputs, clock to output from the cell's clock pins,
# and input to output through the cell
set out [open $::env(OUT) w]
set found 0
set data_inputs [get_ports [lmap port [get_ports -filter "direction == input" *] {
  if {[dict exists $clock_ports [get_full_name $port]]} continue
  get_full_name $port
}]]
foreach port_object [get_ports *] {
  set port [get_full_name $port_object]
  if {[dict exists $clock_ports $port]} continue
  set direction [get_property $port_object direction]
  foreach side {max min} {
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set worst {}
        foreach end [find_timing_paths -path_delay $side -${edge}_from $port_object -group_path_count 1000 -endpoint_path_count 100] {
          if {[get_full_name [$end pin]] ne "u_block/$port"} continue
          set clock [get_full_name [$end target_clk]]
          set slack [expr {[$end slack] * 1e12}]
          if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} { dict set worst $clock $slack }
        }
        dict for {clock slack} $worst {
          puts $out [format "in\t%s\t%s\t%s\t%s\t%.4f" $port $clock $side $edge $slack]
          incr found
        }
      } else {
        foreach {clock_port clock} $clock_ports {
          foreach end [find_timing_paths -path_delay $side -from [get_pins u_block/$clock_port] -${edge}_to $port_object \
                         -group_path_count 1 -endpoint_path_count 1] {
            puts $out [format "out\t%s\t%s\t%s\t%s\t%.4f" $port $clock $side $edge [expr {[$end slack] * 1e12}]]
            incr found
          }
        }
        # A path lists its pins from the end back to the start
        set worst {}
        foreach end [find_timing_paths -path_delay $side -from $data_inputs -${edge}_to $port_object \
                       -group_path_count 1 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
          set from [get_full_name [lindex [[$end path] pins] end]]
          set slack [expr {[$end slack] * 1e12}]
          if {![dict exists $worst $from] || $slack < [dict get $worst $from]} { dict set worst $from $slack }
        }
        dict for {from slack} $worst {
          puts $out [format "comb\t%s\t%s\t%s\t%s\t%.4f" $from $port $side $edge $slack]
          incr found
        }
      }
    }
  }
}
close $out
puts "probe figures: $found"
if {!$found} { error "no arc of $::env(MODEL) is timed" }
