# Port arcs of the routed netlist for a Liberty view of one mode at one corner, timed in OpenSTA as sign-off times it
# sta -exit scripts/liberty_arcs.tcl, with FLOW_DIR, LIB_DIR (the sequential views whose clock gates pass a held-open
# clock), NETLIST, SPEF, SDC (the hand-off SDC of the mode and corner), SLEWS (the input slews that the SDC's drivers
# give, from scripts/handoff_timing.tcl), CORNER, ARCS, LOAD and OUT set. ARCS names a clock,
# whose checks and clock-to-output arcs the session times, or is 'other', for the combinational arcs, the output
# slews, the clock latencies and the pin capacitances. OUT gets one line per figure, in ps and fF (see
# scripts/write_liberty.py, which reads it).
#
# The netlist is timed at every point of the tables: input slew and clock slew for the checks, clock slew and
# output load for clock to output, input slew and output load for the combinational arcs. A point (i, j) sets
# the data inputs to slew i, the clock ports to slew j and the outputs to load (i + j) mod n, so that the n * n
# points hold every pair of each table (the ports have buffers of their own, so no arc depends on a third index).
# A session times the n points of one load, LOAD, the index k: once a net's parasitics are reduced, OpenSTA keeps
# the load of its port pin, and a later set_load changes no delay.
# Clock to output is timed with every data input at the slew that the SDC's driver gives it: the resets join the
# handshake outputs' logic, and OpenSTA carries the worst slew into a gate's output whatever the path, so a
# reset's slew moves those outputs' clock arcs too.
# A session of one clock sets false the paths that belong to the other clock's arcs and the combinational ones, once:
# the worst slack of a port is then that of its arc to this clock. (Exceptions are never unset, since that would
# take the SDC's own exceptions on the same ports with them.) The combinational arcs are read path by path.
source $::env(FLOW_DIR)/settings.tcl
source [file dirname [info script]]/handoff_libs.tcl
set corner $::env(CORNER)

source [file dirname [info script]]/liberty_grid.tcl
if {[info exists ::env(LIBERTY_POINTS)]} {
  # A shorter grid for trials: the first N indices
  set slews [lrange $slews 0 $::env(LIBERTY_POINTS)-1]
  set loads [lrange $loads 0 $::env(LIBERTY_POINTS)-1]
}
set n [llength $slews]

read_corner_libraries $corner $::env(LIB_DIR)
read_checked read_verilog $::env(NETLIST)
read_checked link_design pmi_engine
read_checked read_spef $::env(SPEF)

# The SDC with its budgets counted from the clock ports and without driving cells, as the top reads it
read_port_budget_sdc $::env(SDC) $::env(OUT).sdc

# Analysis as sign-off makes it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set clocks [lsort [lmap clock [get_clocks *] { get_full_name $clock }]]
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] [get_full_name $clock] }
}
set data_inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} continue
  if {[get_property $port direction] eq "input"} { lappend data_inputs $name } else { lappend outputs $name }
}
set data_input_ports [get_ports $data_inputs]
set output_ports [get_ports $outputs]
set clock_port_objects [get_ports [dict keys $clock_ports]]

# The SDC drivers' slews of the data inputs: port max_rise max_fall min_rise min_fall, in ps
set drive_file [open $::env(SLEWS)]
set drive {}
foreach line [split [string trim [read $drive_file]] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} { error "$::env(SLEWS): '$line'" }
  dict set drive [lindex $fields 0] [lrange $fields 1 end]
}
close $drive_file
foreach name $data_inputs {
  if {![dict exists $drive $name]} { error "$::env(SLEWS) gives no slew of $name" }
}
proc set_driven_slews {} {
  foreach {name slews} $::drive {
    if {[dict exists $::clock_ports $name]} continue
    lassign $slews max_rise max_fall min_rise min_fall
    set port [get_ports $name]
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
  }
}

# scan_mode and scan_en are held by case analysis in both modes and have no arc of their own, but their
# drivers' slews still reach the gates beside the reset paths (0.46 ps on core_rst_n's OA222), so they stay
# at those slews while every other data input steps through the table.
set held_inputs {scan_mode scan_en}
foreach name $held_inputs {
  if {$name ni $data_inputs} { error "held input $name is not a data input of the netlist" }
}
proc set_held_slews {} {
  foreach name $::held_inputs {
    lassign [dict get $::drive $name] max_rise max_fall min_rise min_fall
    set port [get_ports $name]
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
  }
}

set arcs $::env(ARCS)
if {$arcs ne "other" && $arcs ni $clocks} { error "ARCS is '$arcs', neither a clock ([join $clocks {, }]) nor other" }
set k $::env(LOAD)
if {![string is integer -strict $k] || $k < 0 || $k >= $n} { error "LOAD is '$k', not an index of the $n loads" }
# The session's load, before anything is timed
set_load [lindex $loads $k] $output_ports

set out [open $::env(OUT) w]
puts $out "grid\tslews\t[join $slews \t]"
puts $out "grid\tloads\t[join $loads \t]"
puts $out "clocks\t[join [lmap {port clock} $clock_ports { list $clock $port }] \t]"

# A figure read from the timer, in ps; INF where no path is timed
proc figure {value} {
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} { return INF }
  format %.4f $value
}

set combinational {}
if {$arcs eq "other" && $k == 0} {
  # Input capacitance: the port's net, pins and wire, late
  foreach name [concat $data_inputs [dict keys $clock_ports]] {
    sta::redirect_string_begin
    report_net -digits 6 $name
    set report [sta::redirect_string_end]
    if {![regexp -line {^\s*Total capacitance:\s*([0-9.e+]+)(?:-([0-9.e+]+))?\s*$} $report line low high]} {
      error "report_net $name: no total capacitance in '$report'"
    }
    if {$high eq ""} { set high $low }
    puts $out "cap\t$name\t$high"
  }
}
if {$arcs eq "other"} {
  set_input_transition [lindex $slews 0] $data_input_ports
  set_input_transition [lindex $slews 0] $clock_port_objects
  sta::worst_slack_cmd max
  # Combinational arcs: every data input that reaches an output through logic alone. A path lists its pins from
  # the end back to the start.
  foreach name $outputs {
    foreach side {max min} {
      foreach end [find_timing_paths -path_delay $side -from $data_input_ports -to [get_ports $name] \
                     -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set start [get_full_name [lindex [[$end path] pins] end]]
        if {$start in $data_inputs && [lsearch -exact $combinational [list $start $name]] < 0} {
          lappend combinational [list $start $name]
        }
      }
    }
  }
  puts "combinational arcs: [llength $combinational] ([join $combinational {, }])"
  foreach pair $combinational {
    if {[lindex $pair 0] in $held_inputs} { error "held input [lindex $pair 0] starts a combinational arc" }
  }
} else {
  set others [get_clocks [lsearch -all -inline -exact -not $clocks $arcs]]
  set_false_path -from $data_input_ports -to $output_ports
  if {[llength $others]} {
    set_false_path -from $data_input_ports -to $others
    set_false_path -from $others -to $output_ports
  }
}

# A first timing at other slews, read at every port and then dropped: the first reading after the
# design is linked gave a slack of minus the budget at ports that no path leaves or reaches.
set_input_transition 1 $data_input_ports
set_input_transition 1 $clock_port_objects
sta::worst_slack_cmd max
foreach name [concat $data_inputs $outputs] {
  set pin [sta::get_port_pin [get_ports $name]]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} { sta::pin_property $pin $property }
}

set begun [clock seconds]
sta::set_delay_calc_incremental_tolerance 0
for {set j 0} {$j < $n} {incr j} {
    set i [expr {($k - $j + $n) % $n}]
    set_input_transition [lindex $slews $i] $data_input_ports
    set_held_slews
    set_input_transition [lindex $slews $j] $clock_port_objects
    sta::worst_slack_cmd max

    if {$arcs eq "other"} {
      # The clock latency of the registers at this clock slew
      if {$k == 0} {
        foreach clock $clocks {
          set early {}
          set late {}
          foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set min [sta::pin_property $pin arrival_min_rise]
            set max [sta::pin_property $pin arrival_max_rise]
            if {[figure $min] eq "INF" || [figure $max] eq "INF"} continue
            lappend early $min
            lappend late $max
          }
          if {![llength $late]} { error "no register of $clock has a clock arrival" }
          puts $out "latency\t$clock\t$j\t[figure [tcl::mathfunc::min {*}$early]]\t[figure [tcl::mathfunc::max {*}$late]]"
        }
      }
      # Combinational arcs, path by path, for each edge at each end
      foreach pair $combinational {
        lassign $pair from to
        foreach side {max min} {
          foreach from_edge {rise fall} {
            foreach to_edge {rise fall} {
              set ends [find_timing_paths -path_delay $side -${from_edge}_from [get_ports $from] -${to_edge}_to [get_ports $to] \
                          -group_path_count 1 -endpoint_path_count 1]
              foreach end $ends {
                puts $out "comb\t$from\t$to\t$side\t$from_edge\t$to_edge\t$i\t$k\t[figure [expr {[$end slack] * 1e12}]]"
              }
            }
          }
        }
      }
    } else {
      # Checks and clock to output of this clock
      foreach name $data_inputs {
        set pin [sta::get_port_pin [get_ports $name]]
        foreach side {max min} {
          foreach edge {rise fall} {
            set slack [figure [sta::pin_property $pin slack_${side}_$edge]]
            if {$slack eq "INF"} continue
            if {$name in $held_inputs} { error "held input $name has a $side check against $arcs" }
            puts $out "in\t$name\t$arcs\t$side\t$edge\t$i\t$j\t$slack"
          }
        }
      }
      # Clock to output and the output slews, early and late, with the inputs at their drivers' slews
      set_driven_slews
      sta::worst_slack_cmd max
      foreach name $outputs {
        set pin [sta::get_port_pin [get_ports $name]]
        foreach side {max min} {
          foreach edge {rise fall} {
            set slack [figure [sta::pin_property $pin slack_${side}_$edge]]
            if {$slack ne "INF"} { puts $out "out\t$name\t$arcs\t$side\t$edge\t$j\t$k\t$slack" }
            puts $out "slew\t$name\t$side\t$edge\t$j\t$k\t[figure [sta::pin_property $pin slew_${side}_$edge]]"
          }
        }
      }
      # The shortest period of the clock, at this clock slew
      if {$k == 0} {
        sta::redirect_string_begin
        report_clock_min_period -clocks [get_clocks $arcs]
        set report [sta::redirect_string_end]
        if {![regexp -line "^$arcs period_min = (\[0-9.e+-\]+)" $report line period]} {
          error "report_clock_min_period gives no period of $arcs: '$report'"
        }
        puts $out "period\t$arcs\t$j\t$period"
      }
    }
    flush $out
    puts "point $i $j $k done, [expr {[clock seconds] - $begun}] s"
}
close $out
puts "liberty arcs ($arcs, load $k): $n points"
