# Macro clock gating on the routed layout: a clock gate on each macro clock pin, in place of the macro's clock buffer
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reroute.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set out $::env(OUT_DIR)
set reports $out/reports
file delete -force $reports
file mkdir $reports

# Parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Macro clock pins and their arrivals before the change
proc macro_clock_iterms {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $::macro_clock_pins} { lappend iterms $iterm }
    }
  }
  return $iterms
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc clock_arrivals {} {
  set arrivals {}
  foreach iterm [macro_clock_iterms] {
    set pin [get_pins [pin_name $iterm]]
    dict set arrivals [pin_name $iterm] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [get_property $pin slew_max_rise]]
  }
  return $arrivals
}
set arrivals_before [clock_arrivals]

# Stall
# The stall is a function of three registers alone. A net is part of it when every register in its
# fan-in cone is one of them.
set stall_registers {u_stall.hold_q u_egress.need u_cov_seq.in_need}

proc register_name {inst} {
  regsub {\$.*$} [$inst getName] {} name
  return $name
}

proc stall_only {net {depth 0}} {
  if {[dict exists $::stall_memo [$net getName]]} { return [dict get $::stall_memo [$net getName]] }
  set driver [$net getFirstOutput]
  set result 0
  if {$driver ne "NULL" && $depth < 12} {
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set result [expr {[register_name $inst] in $::stall_registers}]
    } elseif {![[$inst getMaster] isBlock]} {
      set result 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![stall_only [$iterm getNet] [expr {$depth + 1}]]} { set result 0; break }
      }
    }
  }
  dict set ::stall_memo [$net getName] $result
  return $result
}
set stall_memo {}

# Stall held inactive
# The solver masks its eigenvector and iteration writes with the stall, so the stall also lies deeper in
# those enables. A gate takes the enable with the stall held inactive: the cells between the stall and
# the enable are copied with the stall's value at no stall, and each copy is reduced by its constant
# inputs. Only plain AND, OR, NAND, NOR, inverter and buffer cells are taken apart.
set new_cells {}
set free_memo {}
set copies {}

proc add_cell {master name location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { error "no cell $master for $name" }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc cell_family {master} {
  if {[regexp {^(AND|OR|NAND|NOR)([2-5])x} $master -> family inputs]} { return [list $family $inputs] }
  if {[regexp {^(INV|BUF|HB\d)} $master -> family]} { return [list [expr {$family eq "INV" ? "INV" : "BUF"}] 1] }
  return {}
}

# Value of a stall-only net at no stall: every stall register's Q low
proc stall_value {net} {
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    return [expr {[[[$net getFirstOutput] getMTerm] getName] eq "QN"}]
  }
  set values [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [stall_value [$iterm getNet]] : [continue]} }]
  if {[regexp {^(AO|OA)\d+(I?)x} $master -> kind inverting]} {
    set terms [lmap group [complex_groups $inst $values] { expr {$kind eq "AO" ? (0 ni $group) : (1 in $group)} }]
    set value [expr {$kind eq "AO" ? (1 in $terms) : (0 ni $terms)}]
    return [expr {$value ^ ($inverting ne "")}]
  }
  set family [cell_family $master]
  if {$family eq ""} { error "stall net [$net getName] is driven by $master, which the ECO does not evaluate" }
  switch [lindex $family 0] {
    AND { return [expr {0 ni $values}] }
    NAND { return [expr {0 in $values}] }
    OR { return [expr {1 in $values}] }
    NOR { return [expr {1 ni $values}] }
    INV { return [expr {![lindex $values 0]}] }
    BUF { return [lindex $values 0] }
  }
}

# The net, or a constant 0 or 1, equal to NET with the stall inactive
proc stall_free {net name {depth 0}} {
  set key [$net getName]
  if {[dict exists $::free_memo $key]} { return [dict get $::free_memo $key] }
  if {[stall_only $net]} {
    set result [stall_value $net]
    dict set ::free_memo $key $result
    return $result
  }
  set result $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $depth < 12} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG)} $master] && ![[$inst getMaster] isBlock]} {
      set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set free [lmap iterm $inputs { stall_free [$iterm getNet] $name [expr {$depth + 1}] }]
      if {$free ne [lmap iterm $inputs { $iterm getNet }]} {
        set result [reduced_copy $inst $master $free $name]
      }
    }
  }
  dict set ::free_memo $key $result
  return $result
}

# AND-OR and OR-AND cells, whose input pins are grouped by their first letter (A1 A2 A3 B1 B2 of AO32)
proc complex_groups {inst values} {
  set groups {}
  set index 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend groups [string index [[$iterm getMTerm] getName] 0] [lindex $values $index]
    incr index
  }
  return [dict values $groups]
}

proc reduced_complex {inst master kind inverting inputs name} {
  set inverting [expr {$inverting ne ""}]
  set dominant [expr {$kind eq "AO" ? 0 : 1}]
  set terms {}
  foreach group [complex_groups $inst $inputs] {
    if {$dominant in $group} continue
    set signals [lmap input $group { expr {$input in {0 1} ? [continue] : $input} }]
    if {![llength $signals]} { return [expr {!$dominant ^ $inverting}] }
    lappend terms $signals
  }
  if {![llength $terms]} { return [expr {$dominant ^ $inverting}] }
  if {[llength $terms] > 1} {
    # Several groups left: a copy of the cell itself, where no input became a constant
    if {[llength [lmap input $inputs { expr {$input in {0 1} ? $input : [continue]} }]]} {
      error "the stall leaves [llength $terms] groups of $master [$inst getName], which the ECO does not reduce"
    }
    set pins [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }]
    return [stall_free_copy $inst $master $master $pins $inputs $name]
  }
  set signals [lindex $terms 0]
  if {[llength $signals] == 1} {
    if {!$inverting} { return [lindex $signals 0] }
    set cell INVx1_ASAP7_75t_L
  } else {
    set base [expr {$kind eq "AO" ? ($inverting ? "NAND" : "AND") : ($inverting ? "NOR" : "OR")}]
    set cell [dict get $::reduced_cells $base[llength $signals]]
  }
  return [stall_free_copy $inst $master $cell [lrange {A B C D E} 0 [expr {[llength $signals] - 1}]] $signals $name]
}

# A copy of INST as CELL on the stall-free signals, beside it
proc stall_free_copy {inst master cell pins signals name} {
  incr ::copy_count
  set copy [add_cell $cell ${name}_copy_$::copy_count [$inst getLocation]]
  set output [odb::dbNet_create $::block ${name}_stall_free_$::copy_count]
  foreach signal $signals pin $pins {
    [$copy findITerm $pin] connect $signal
  }
  [$copy findITerm Y] connect $output
  lappend ::copies [list [$inst getName] $master [$copy getName] $cell]
  return $output
}

proc reduced_copy {inst master inputs name} {
  if {[regexp {^(AO|OA)\d+(I?)x} $master -> kind inverting]} { return [reduced_complex $inst $master $kind $inverting $inputs $name] }
  set family [cell_family $master]
  if {$family eq ""} { error "the stall passes $master [$inst getName], which the ECO does not take apart" }
  lassign $family kind
  set signals [lmap input $inputs { expr {$input in {0 1} ? [continue] : $input} }]
  set constants [lmap input $inputs { expr {$input in {0 1} ? $input : [continue]} }]
  switch $kind {
    AND - NAND { set controlling 0 }
    OR - NOR { set controlling 1 }
    default { set controlling "" }
  }
  set inverting [expr {$kind in {NAND NOR INV}}]
  if {$controlling ne "" && $controlling in $constants} { return [expr {$controlling ^ $inverting}] }
  if {![llength $signals]} {
    set value [expr {$kind in {INV BUF} ? [lindex $constants 0] : !$controlling}]
    return [expr {$value ^ $inverting}]
  }
  if {[llength $signals] == 1} {
    if {!$inverting} { return [lindex $signals 0] }
    set cell INVx1_ASAP7_75t_L
  } else {
    set cell [dict get $::reduced_cells $kind[llength $signals]]
  }
  return [stall_free_copy $inst $master $cell [lrange {A B C D E} 0 [expr {[llength $signals] - 1}]] $signals $name]
}
set copy_count 0
set reduced_cells {
  AND2 AND2x2_ASAP7_75t_L AND3 AND3x1_ASAP7_75t_L AND4 AND4x1_ASAP7_75t_L
  OR2 OR2x2_ASAP7_75t_L OR3 OR3x1_ASAP7_75t_L OR4 OR4x1_ASAP7_75t_L
  NAND2 NAND2x1_ASAP7_75t_L NAND3 NAND3x1_ASAP7_75t_L NOR2 NOR2x1_ASAP7_75t_L NOR3 NOR3x1_ASAP7_75t_L
}

# Gate enables
# A register file's wen_in is the wrapper's write enable. A RAM's ce_in and a register file's ren_in are
# the access enable ORed with the stall, which synthesis mapped as an OR2 (stall, enable), as a NAND2 of
# both inverted, or inside a larger cell (AO32 at 1.2 GHz); the gate takes the enable before the OR, and
# an inverted one gets an inverter.
set enable_pins {clk ce_in rclk ren_in wclk wen_in}
set formed {}

proc gate_enable {macro clock_pin} {
  set pin [$macro findITerm [dict get $::enable_pins $clock_pin]]
  set wrapper [regsub {\.u_macro$} [$macro getName] {}]
  set name ${wrapper}_[string map {_in ""} [[$pin getMTerm] getName]]
  set net [$pin getNet]
  set inverted 0
  set cell [[[[$net getFirstOutput] getInst] getMaster] getName]
  # Where synthesis merged the stall into a larger cell, the whole enable is taken with the stall inactive.
  if {[[$pin getMTerm] getName] ne "wen_in" && [regexp {^(OR2|NAND2)x} $cell]} {
    set driver [[$net getFirstOutput] getInst]
    set inputs [lmap input {A B} { [$driver findITerm $input] getNet }]
    set stall_inputs [lmap input $inputs { expr {[stall_only $input] ? $input : [continue]} }]
    if {[llength $stall_inputs] != 1} { error "[pin_name $pin]: $cell [$driver getName] has [llength $stall_inputs] stall inputs" }
    set net [lindex $inputs [expr {[lindex $inputs 0] eq [lindex $stall_inputs 0]}]]
    set inverted [string match NAND2* $cell]
  }

  set copied [llength $::new_cells]
  set enable [stall_free $net $name]
  if {$enable in {0 1}} { error "[pin_name $pin]: the enable is constant with the stall inactive" }
  if {$inverted} {
    # Inverted enable: the inverter's input where there is one, else a new inverter beside the driver
    set source [[$enable getFirstOutput] getInst]
    if {[string match INV* [[$source getMaster] getName]]} {
      set enable [[$source findITerm A] getNet]
    } else {
      set inverter [add_cell $::enable_inverter ${name}_inverter [$source getLocation]]
      set formed_net [odb::dbNet_create $::block $name]
      [$inverter findITerm A] connect $enable
      [$inverter findITerm Y] connect $formed_net
      set enable $formed_net
    }
  }
  if {[llength $::new_cells] > $copied} {
    lappend ::formed [list [pin_name $pin] $cell [lmap inst [lrange $::new_cells $copied end] { $inst getName }]]
  }
  return $enable
}
set enable_inverter INVx2_ASAP7_75t_L

# Test enable
# Each gate takes scan_en from the nearest net that already drives a clock gate's SE pin.
proc nearest_test_enable {x y} {
  set best ""
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no clock gate with a test enable found" }
  return $best
}

# Clock gates
# The macros' buffers are replaced one for one. A register file's second clock pin gets a gate and a
# net of its own beside the first. The grade's file gives each macro's gate cell.
source $::env(GATE_CELLS)
set gates {}
set removed {}
set touched {}
set macros {}
foreach iterm [macro_clock_iterms] { dict lappend macros [[$iterm getInst] getName] $iterm }

dict for {macro_name iterms} $macros {
  set macro [$block findInst $macro_name]
  set clock_net [[lindex $iterms 0] getNet]
  set buffer [[$clock_net getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { error "$macro_name: clock pin driven by [[$buffer getMaster] getName]" }
  foreach iterm $iterms {
    if {[$iterm getNet] ne $clock_net} { error "[pin_name $iterm] is not on its macro's clock net" }
  }
  set parent [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] x y
  set wrapper [regsub {\.u_macro$} $macro_name {}]
  lappend removed [list [$buffer getName] [[$buffer getMaster] getName] $macro_name]
  dict set touched [$parent getName] $parent
  odb::dbInst_destroy $buffer

  set gate_master [$db findMaster [dict get $gate_cells $wrapper]]
  set test_enable [nearest_test_enable $x $y]
  set step [$gate_master getWidth]
  set index 0
  foreach iterm $iterms {
    set clock_pin [[$iterm getMTerm] getName]
    set name ${wrapper}_${clock_pin}_gate
    set gate [add_cell [$gate_master getName] $name [list [expr {$x + $index * $step}] $y]]
    if {$index == 0} {
      set net $clock_net
    } else {
      set net [odb::dbNet_create $block ${wrapper}_$clock_pin]
      $iterm disconnect
      $iterm connect $net
    }
    set enable [gate_enable $macro $clock_pin]
    [$gate findITerm CLK] connect $parent
    [$gate findITerm GCLK] connect $net
    [$gate findITerm ENA] connect $enable
    # The scan enable tree is dont_touch, so that repairs leave it alone; it is opened for the connection only.
    $test_enable setDoNotTouch 0
    [$gate findITerm SE] connect $test_enable
    $test_enable setDoNotTouch 1
    foreach touched_net [list $net $enable $test_enable] { dict set touched [$touched_net getName] $touched_net }
    lappend gates [list $name [pin_name $iterm] [$parent getName] [$enable getName] [$test_enable getName]]
    incr index
  }
}
global_connect

foreach gate $gates { puts "clock gate [join $gate { }]" }
foreach buffer $removed { puts "clock buffer removed [join $buffer { }]" }
foreach enable $formed { puts "enable formed [join $enable { }]" }
foreach copy $copies { puts "stall-free copy [join $copy { }]" }
puts "clock gates: [llength $gates], buffers removed: [llength $removed], enables formed: [llength $formed], cells added: [llength $new_cells]"

# Legalization of the new cells alone
remove_fillers
global_route -start_incremental
legalize_alone $new_cells
set touched [add_signal_nets $touched $new_cells]

# Wires of every net on a new cell are routed again
puts "nets rerouted: [dict size $touched]"
reroute_nets [dict values $touched]
set markers [route_and_fill $reports]

source $::env(FLOW_DIR)/write_views.tcl

# Macro clock arrivals after the change, on the extracted wires
set arrivals_after [clock_arrivals]
set report [open $reports/macro_clock_arrivals.txt w]
puts $report [join {pin late_before_ps late_after_ps late_move_ps early_before_ps early_after_ps early_move_ps slew_after_ps} \t]
dict for {pin before} $arrivals_before {
  lassign $before late early slew
  lassign [dict get $arrivals_after $pin] late_after early_after slew_after
  set line [format "%s\t%.1f\t%.1f\t%+.1f\t%.1f\t%.1f\t%+.1f\t%.1f" $pin $late $late_after [expr {$late_after - $late}] \
    $early $early_after [expr {$early_after - $early}] $slew_after]
  puts $report $line
  puts "macro clock arrival $line"
}
close $report

if {$markers} { error "$markers routing markers left, see $reports/drc.rpt" }
