# Scan chains stitched gate by gate after global placement, and scan_en's own buffer tree
# Eight core_clk chains and one apb_clk chain, balanced to one flop. The reset synchronizers have no
# scan flop. No chain ends on a synchronizer's first stage, because its output must feed its second
# stage alone in functional mode.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The port or clock gate input behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [[[$driver getInst] getMaster] getName]
    set inst [$driver getInst]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
}

# Clocks of the flops in a data pin's fan-in cone, a few gates deep
proc cone_clocks {net depth} {
  set clocks {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFF)} $cell]} { return [list [clock_source [[$inst findITerm CLK] getNet]]] }
  if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    if {$input eq "NULL"} continue
    lappend clocks {*}[cone_clocks $input [expr {$depth - 1}]]
  }
  return [lsort -unique $clocks]
}

# Scan flops by clock
set domain_of {}
set flops {core_clk {} apb_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {core_clk apb_clk}} { error "scan flop [$inst getName] has no clock from a port ($clock)" }
  dict lappend flops $clock $inst
  dict set domain_of [$inst getName] $clock
}

# First stages of synchronizers: flops with a flop of the other clock close behind D
set first_stages {}
foreach clock {core_clk apb_clk} {
  foreach inst [dict get $flops $clock] {
    foreach source_clock [cone_clocks [[$inst findITerm D] getNet] 3] {
      if {$source_clock ne "" && $source_clock ne $clock} { dict set first_stages [$inst getName] 1 }
    }
  }
}
puts "scan: [llength [dict get $flops core_clk]] core_clk flops, [llength [dict get $flops apb_clk]] apb_clk flops, [dict size $first_stages] synchronizer first stages"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock gate behind a register, or the clock port for an ungated one
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# Serpentine walk through a set of flops, in bands of 10 um, starting at the corner nearest a point
proc serpentine {placed dbu from_x from_y} {
  set band [expr {10 * $dbu}]
  set best {}
  set best_distance {}
  foreach {up right} {1 1 1 0 0 1 0 0} {
    set walk {}
    foreach item $placed {
      lassign $item inst x y
      set row [expr {$up ? $y / $band : -($y / $band)}]
      set forward [expr {($row % 2 == 0) == $right}]
      lappend walk [list $inst $row [expr {$forward ? $x : -$x}] $x $y]
    }
    set walk [lsort -integer -index 1 [lsort -integer -index 2 $walk]]
    lassign [lrange [lindex $walk 0] 3 4] x y
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $walk
      set best_distance $distance
    }
  }
  return $best
}

# Chains of one clock
# A link between registers of different clock gates carries the skew between the gates' subtrees,
# which hold repair pads with buffers. So the flops of each gate are walked together, the gates are
# visited nearest first from the scan ports, and the one sequence is cut into chains balanced to one flop.
proc order_chains {insts count dbu from} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [clock_gate $inst] [list $inst {*}[centre $inst]]
  }
  lassign $from x y
  set sequence {}
  while {[dict size $groups]} {
    set nearest ""
    set nearest_distance {}
    dict for {gate placed} $groups {
      foreach item $placed {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $gate
          set nearest_distance $distance
        }
      }
    }
    set walk [serpentine [dict get $groups $nearest] $dbu $x $y]
    dict unset groups $nearest
    lappend sequence {*}[lmap item $walk { lindex $item 0 }]
    lassign [lrange [lindex $walk end] 3 4] x y
  }
  set total [llength $sequence]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [lrange $sequence [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
  }
  return $chains
}

# Mean location of some ports
proc port_centre {block names} {
  set xs {}
  set ys {}
  foreach name $names {
    set box [[$block findBTerm $name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set core_ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} { lappend core_ports "scan_in\[$chain\]" }
set chains [concat [order_chains [dict get $flops core_clk] $core_chains $dbu [port_centre $block $core_ports]] \
                   [order_chains [dict get $flops apb_clk] $apb_chains $dbu [port_centre $block [list "scan_in\[$core_chains\]"]]]]
set chain_index 0
foreach chain $chains {
  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $chain] - 1}]
  for {set pick $last} {$pick >= 0} {incr pick -1} {
    if {![dict exists $first_stages [[lindex $chain $pick] getName]]} break
  }
  if {$pick < 0} { error "chain $chain_index holds only synchronizer first stages" }
  if {$pick != $last} {
    set moved [lindex $chain $pick]
    set chain [linsert [lreplace $chain $pick $pick] end $moved]
  }

  # scan_in to the first SI, each QN to the next SI
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  # The last QN drives scan_out through a buffer, in place of the constant that the RTL ties there
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set port_net [$scan_out getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain_index\]"]
    $scan_out connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      set tie_net [[lindex [$tie getITerms] 0] getNet]
      set loads 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [$other getIoType] eq "OUTPUT"} {
          incr loads [expr {[llength [[$other getNet] getITerms]] - 1 + [llength [[$other getNet] getBTerms]]}]
        }
      }
      if {$loads == 0} { odb::dbInst_destroy $tie }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$chain_index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [centre [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain_index: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr chain_index
}

# scan_en tree: leaves of at most scan_leaf_fanout pins, cut in two along the longer side
proc split_pins {pins limit} {
  if {[llength $pins] <= $limit} { return [list $pins] }
  set xs [lmap item $pins { lindex $item 1 }]
  set ys [lmap item $pins { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_pins [lrange $sorted $half end] $limit]
}

# Buffers and inverter pairs that placement put on scan_en go first, so that the tree is built from
# its sinks alone.
proc enable_sinks {net removed {inverted 0}} {
  upvar $removed gone
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      lappend gone $inst
      set flip [expr {[string match *INV* $cell] ? !$inverted : $inverted}]
      lappend sinks {*}[enable_sinks [[$inst findITerm Y] getNet] gone $flip]
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName] inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set scan_enable [$block findNet scan_en]
set removed {}
set sinks {}
foreach iterm [enable_sinks $scan_enable removed] {
  $iterm disconnect
  lassign [centre [$iterm getInst]] x y
  lappend sinks [list $iterm $x $y]
}
foreach inst $removed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
set kinds {}
foreach item $sinks { dict incr kinds [[[lindex $item 0] getMTerm] getName] }
puts "scan_en: [llength $sinks] pins ($kinds), [llength $removed] earlier buffers removed"
set level 0
set buffer_count 0
set tree {}
while {[llength $sinks] > $scan_leaf_fanout} {
  set next {}
  foreach group [split_pins $sinks $scan_leaf_fanout] {
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set name "scan_en_tree_${level}_$buffer_count"
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach item $group { [lindex $item 0] connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffer_count
  }
  set sinks $next
  incr level
}
foreach item $sinks { [lindex $item 0] connect $scan_enable }
foreach {buffer net} $tree {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "scan_en tree: $buffer_count buffers in $level levels"
global_connect
