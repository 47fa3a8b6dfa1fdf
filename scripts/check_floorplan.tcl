# Floorplan and scan targets on a placed layout: openroad -exit scripts/check_floorplan.tcl, with
# LAYOUT_DEF and FLOW_DIR set. Every failed target prints FAIL and the run exits with 1.
source $::env(FLOW_DIR)/settings.tcl
foreach lef [list $platform_dir/lef/asap7_tech_1x_201209.lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef] {
  read_lef $lef
}
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
proc result {ok text} {
  upvar #0 failures failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} { incr failures }
}
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Utilization: cells, taps and macros over the core, against the starting figure
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_share [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization %.1f%% of the core (target %.0f%% +- %.0f), cells %.0f um2 at %.1f%% of the free core, macros %.0f um2" \
     $utilization $target_utilization $utilization_tolerance $cell_area $cell_share $macro_area]

# Outline: rectangle near 1.2:1, long side north
set ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {$ratio > 1.1 && $ratio < 1.3}] [format "core %.2f x %.2f um, %.2f:1" [um [$core dx]] [um [$core dy]] $ratio]

# Macros: count, orientation, grids, south row flush with the core
result [expr {[llength $macros] == [dict size $macro_orient]}] "[llength $macros] macros placed, [dict size $macro_orient] planned"
foreach inst $macros {
  set name [$inst getName]
  set wrapper ""
  foreach candidate [dict keys $macro_orient] {
    if {[regexp "(^|\[./\])${candidate}\[./\]" $name]} { set wrapper $candidate }
  }
  if {$wrapper eq ""} { result 0 "macro $name has no place in the plan"; continue }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set planned [dict get $macro_orient $wrapper]
  set on_sites [expr {([$box xMin] - [$core xMin]) % round($site_width * $dbu) == 0 && ([$box yMin] - [$core yMin]) % round($row_height * $dbu) == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set text "$wrapper $orient (planned $planned) at [um [$box xMin]] [um [$box yMin]]"
  set ok [expr {$orient eq $planned && $on_sites && $inside && [$inst isFixed]}]
  if {$wrapper in $south_macros} {
    set ok [expr {$ok && [$box yMin] == [$core yMin]}]
    append text ", south edge"
  }
  result $ok $text
}

# Keep-outs: no cell inside a macro's halo, and a soft blockage at each pin edge
set halo [expr {round($macro_halo * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr crowded
      if {$crowded <= 5} { puts "  [$inst getName] inside the halo of [$macro getName]" }
    }
  }
}
result [expr {$crowded == 0}] "$crowded cells inside the $macro_halo um macro halos"
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
result [expr {$soft >= [llength $macros]}] "$soft soft blockages at macro pin edges and channels"

# Taps: every row piece left beside the macros holds a tap, and no two taps of a row stand further
# apart than twice the tap distance
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [$box xMin]
}
set bare 0
set gaps 0
set rows [$block getRows]
foreach row $rows {
  set box [$row getBBox]
  set inside {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] { if {$x >= [$box xMin] && $x < [$box xMax]} { lappend inside $x } }
  }
  if {![llength $inside]} { incr bare; continue }
  set inside [lsort -integer $inside]
  foreach a [lrange $inside 0 end-1] b [lrange $inside 1 end] {
    if {$b - $a > 2 * $tap_distance * $dbu + [[$row getSite] getWidth] * 4} { incr gaps }
  }
}
result [expr {$bare == 0 && $gaps == 0}] "[llength $rows] row pieces: $bare without a tap, $gaps gaps over [expr {2 * $tap_distance}] um"

# Pin sides: the north file's order west to east, APB, clocks and scan on the west, none south or east
set north {}
set pin_file [open $north_pin_file]
foreach line [split [read $pin_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} { lappend north $line }
}
close $pin_file
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { dict set sides [$bterm getName] {none 0 0}; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side inside
  if {[$box yMax] == [$die yMax]} { set side north } elseif {[$box yMin] == [$die yMin]} { set side south } \
    elseif {[$box xMin] == [$die xMin]} { set side west } elseif {[$box xMax] == [$die xMax]} { set side east }
  dict set sides [$bterm getName] [list $side [$box xMin] [$box getTechLayer]]
}
set order_ok 1
set last_x -1
foreach name $north {
  if {![dict exists $sides $name]} { result 0 "north pin $name is not a port"; set order_ok 0; continue }
  lassign [dict get $sides $name] side x layer
  if {$side ne "north" || $x <= $last_x} { set order_ok 0; puts "  $name: $side at [um $x]" }
  set last_x $x
}
result $order_ok "[llength $north] north pins in the file's order"
set west_ok 1
set west_count 0
dict for {name place} $sides {
  if {$name in $north} continue
  lassign $place side
  if {$side ne "west" || ![regexp {^(apb_|core_clk|core_rst_n|scan_)} $name]} { set west_ok 0; puts "  $name: $side" }
  incr west_count
}
result $west_ok "$west_count west pins (APB, clocks and resets, scan), none on the south or east edge"

# Scan chains from scan_in to scan_out, through SI and QN
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} { set net [[$inst findITerm CLK] getNet] } \
      elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} { set net [[$inst findITerm A] getNet] } else { return "" }
    if {$net eq "NULL"} { return "" }
  }
}
proc cone_clocks {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} { return [list [clock_source [[$inst findITerm CLK] getNet]]] }
  if {$depth == 0 || [[$inst getMaster] isBlock]} { return {} }
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend clocks {*}[cone_clocks [$iterm getNet] [expr {$depth - 1}]] }
  }
  return [lsort -unique $clocks]
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} { incr scan_flops }
  if {[regexp {^DFFHQN} $cell]} { incr plain_flops }
}
result [expr {$plain_flops == 0}] "$scan_flops scan flops, $plain_flops plain DFFHQN left"
set chained 0
set lengths {}
set chain_count [expr {$core_chains + $apb_chains}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain < $core_chains ? "core_clk" : "apb_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set ok 1
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        set last $inst
        incr length
        if {[clock_source [[$inst findITerm CLK] getNet]] ne $clock} { set ok 0 }
        break
      } elseif {[regexp {^(BUF|HB)} $cell] && [[$iterm getMTerm] getName] eq "A"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      set ends [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_out\[$chain\]"}]
      break
    }
    set net $next
    if {$length > 100000} break
  }
  set first_stage 0
  if {$last ne ""} {
    foreach source [cone_clocks [[$last findITerm D] getNet] 3] {
      if {$source ne "" && $source ne $clock} { set first_stage 1 }
    }
  }
  result [expr {$ok && $ends && $length > 0 && !$first_stage}] \
    "chain $chain on $clock: $length flops, [expr {$ends ? {ends at} : {does not reach}}] scan_out\[$chain\][expr {$first_stage ? {, ends on a synchronizer's first stage} : {}}]"
  incr chained $length
  if {$chain < $core_chains} { lappend lengths $length }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result [expr {$spread >= 0 && $spread <= 1}] "core_clk chains balanced (lengths differ by $spread)"
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"

# Routing layers: signals up to M7, nothing drawn on M8 or M9
set top_layer [[ord::get_db_tech] findLayer $top_signal_layer]
set top_level [$top_layer getRoutingLevel]
result [expr {$top_signal_layer eq "M7" && [lindex [split $signal_layers -] end] eq "M7"}] "signal layers $signal_layers, top $top_signal_layer"
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high }
    }
  }
}
# Routed wires, read from the DEF's net sections: any layer above the top one counts
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > $top_level} { lappend above [$layer getName] }
}
set def_file [open $::env(LAYOUT_DEF)]
set section ""
while {[gets $def_file line] >= 0} {
  if {[regexp {^\s*(SPECIALNETS|NETS)\s} $line -> section]} continue
  if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} { set section ""; continue }
  if {$section eq ""} continue
  foreach layer $above { if {[regexp "\\m$layer\\M" $line]} { incr high } }
}
close $def_file
dict for {name place} $sides {
  set layer [lindex $place 2]
  if {$layer ne "" && $layer ne "0" && [$layer getRoutingLevel] > $top_level} { incr high }
}
result [expr {$high == 0}] "$high shapes above $top_signal_layer"

puts "check_floorplan: [expr {$failures ? {FAIL} : {PASS}}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
