# Worst paths of the stall, broadcast and covariance reads on the routed layout, one corner a session
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)

# A placed database has no SPEF and no clock tree: its wires are estimated and its clocks ideal,
# for comparing floorplans.
if {$::env(SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  read_sdc $::env(SDC_FUNC)
  estimate_parasitics -placement
}

set corner [lindex $corners 0]
set side [expr {$corner eq "fast" ? "min" : "max"}]
set period [[lindex [get_clocks core_clk] 0] period]
set out [open $::env(REPORT) w]
set failures 0

proc say {text} { puts $::out $text }

# Endpoint classes
# A lane's operand registers are its own operand (a_re, a_im) and the broadcast (b_re, b_im).
proc endpoint_class {pin} {
  set name [get_full_name $pin]
  set inst [$pin instance]
  set ref [get_property $inst ref_name]
  if {[string match ICG* $ref]} { return "clock gate [get_full_name $inst]" }
  if {[string match fake* $ref]} { return "macro [get_full_name $inst]" }
  if {[regexp {^(g_lane\[\d+\]\.u_lane)\.([ab])_(re|im)\[} $name -> lane operand]} {
    return "$lane [expr {$operand eq "a" ? "own operand" : "broadcast"}]"
  }
  if {[regexp {^(u_(cov_sb|cov_wb|eig|est_buf|iter)\d*)\.} $name -> wrapper]} { return "wrapper $wrapper" }
  if {[regexp {^(g_lane\[\d+\]\.u_lane|u_[a-z_]+)} $name -> unit]} { return "other $unit" }
  return "other"
}

# Worst path end of each endpoint, with its capture edge in cycles and whether an exception shaped it
proc worst_by_class {label from} {
  # Each start point alone, so that an exception on one pair can't hide behind another start's worse path
  set ends {}
  foreach start $from {
    lappend ends {*}[sta::find_timing_paths -from $start -path_delay $::side -group_path_count 1000000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  set worst {}
  set plain 0
  set excepted 0
  foreach end $ends {
    set class [endpoint_class [$end pin]]
    set slack [$end slack]
    set cycles [expr {[$end target_clk_time] / $::period}]
    set shaped [expr {[$end is_path_delay] || [$end path_group_name] ne "core_clk" || [$end is_unconstrained]}]
    if {$::side eq "max" && abs($cycles - 1.0) > 1e-6} { set shaped 1 }
    if {$::side eq "min" && abs($cycles) > 1e-6} { set shaped 1 }
    if {$shaped} { incr excepted } else { incr plain }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name [$end pin]] [$end pin] $shaped]
    }
  }
  say ""
  say "$label: [llength $ends] start and end pairs, $plain single-cycle core_clk checks, $excepted shaped by an exception"
  say [format "%-52s %9s  %s" "endpoint class" "slack ps" "worst endpoint"]
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack pin object shaped
    say [format "%-52s %9.1f  %s%s" $class [expr {$slack * 1e12}] $pin [expr {$shaped ? "  (EXCEPTION)" : ""}]]
  }
  if {$excepted} { incr ::failures }
  return $worst
}

proc worst_end {worst pattern} {
  set found {}
  dict for {class entry} $worst {
    if {![string match $pattern $class]} continue
    if {$found eq "" || [lindex $entry 0] < [lindex $found 0]} { set found $entry }
  }
  return $found
}

proc show_path {title from entry} {
  say ""
  say "Worst path, $title"
  if {$entry eq ""} {
    say "  none found"
    incr ::failures
    return
  }
  with_output_to_variable text {
    report_checks -path_delay $::side -from $from -to [lindex $entry 2] -format full_clock -digits 1
  }
  say $text
}

say "Corner $corner, mode func, check [expr {$side eq "max" ? "setup" : "hold"}], period [format %.0f [expr {$period * 1e12}]] ps"
say "Parasitics: [expr {$::env(SPEF) ne "" ? $::env(SPEF) : "estimated from placement"}]"

# Stall flops to the clock gates and macro wrappers that they freeze
set stall_flops [get_cells {u_stall.hold_q$_SDFF_PP0_ u_cov_seq.in_need$_DFF_P_ u_egress.need$_DFF_P_}]
if {[llength $stall_flops] != 3} { error "stall flops: found [llength $stall_flops] of 3" }
set stall_clocks [get_pins -of_objects $stall_flops -filter "name == CLK"]
set stall [worst_by_class "Stall (hold_q, in_need, out_need)" $stall_clocks]
set gates [get_cells -filter "ref_name =~ ICG*" *]
set frozen 0
foreach gate $gates {
  if {[dict exists $stall "clock gate [get_full_name $gate]"]} { incr frozen }
}
say "clock gates reached by the stall: $frozen of [llength $gates]"
foreach gate $gates {
  if {![dict exists $stall "clock gate [get_full_name $gate]"]} { say "  not reached: [get_full_name $gate]" }
}
show_path "stall to a clock gate enable" $stall_clocks [worst_end $stall "clock gate *"]
show_path "stall to a macro or its wrapper" $stall_clocks [worst_end $stall "macro *"]

# Iterate read to the lanes
set iter_clock [get_pins {u_iter.u_macro/rclk}]
set iter [worst_by_class "Iterate read (u_iter)" $iter_clock]
show_path "u_iter read data to a lane's broadcast register" $iter_clock [worst_end $iter "g_lane* broadcast"]

# Covariance banks to the lanes
set worst_bank {}
set worst_bank_clock {}
foreach bank {u_cov_sb0 u_cov_sb1 u_cov_wb0 u_cov_wb1} {
  set reads [worst_by_class "Covariance read ($bank)" [get_pins "$bank.u_macro/clk"]]
  set entry [worst_end $reads "g_lane* *"]
  if {$entry eq ""} {
    say "$bank reaches no lane register"
    incr failures
  } elseif {$worst_bank eq "" || [lindex $entry 0] < [lindex $worst_bank 0]} {
    set worst_bank $entry
    set worst_bank_clock [get_pins "$bank.u_macro/clk"]
  }
}
show_path "covariance bank read to a lane" $worst_bank_clock $worst_bank

# The hold pin, which the egress reads besides its port register
set hold_pin [get_ports hold_in]
set hold_net [get_nets -of_objects $hold_pin]
say ""
with_output_to_variable text { report_net -digits 2 [get_full_name $hold_net] }
say "hold_in, the net from the pin:"
say $text
foreach load [get_pins -of_objects $hold_net -filter "direction == input"] {
  foreach net [get_nets -of_objects [get_pins -of_objects [$load instance] -filter "direction == output"]] {
    with_output_to_variable text { report_net -digits 2 [get_full_name $net] }
    say "behind [get_full_name $load]:"
    say $text
  }
}
set hold_ends [worst_by_class "hold_in" $hold_pin]
show_path "from hold_in" $hold_pin [worst_end $hold_ends "*"]

# Exceptions in force
say ""
say "Exceptions of the constraints in force (write_sdc):"
set sdc_copy $::env(REPORT).sdc
write_sdc $sdc_copy
set sdc_file [open $sdc_copy]
set text [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file
# An exception that names cells, pins or nets, or goes through anything, could reach these paths
# on a pair that the worst-path search above does not show, so each one fails the report.
foreach line [split $text \n] {
  if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups|set_disable_timing)} $line]} continue
  set line [regsub -all {\s+} $line { }]
  set by_object [regexp -- {-through|get_pins|get_cells|get_nets|get_lib_pins} $line]
  set by_port [regexp -- {get_ports} $line]
  if {$by_port && ![regexp -- {get_ports \{(apb_rst_n|core_rst_n)\}} $line]} { set by_object 1 }
  if {$by_object} { incr failures }
  say "  [expr {$by_object ? "ON OBJECTS: " : ""}]$line"
}

close $out
puts "path report: $::env(REPORT), $failures failures"
if {$failures} { error "$failures path classes missing or shaped by an exception" }
