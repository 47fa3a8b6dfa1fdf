# Spare cell clusters on the routed layout, every existing cell locked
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

# Timing before the change
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Registers and the design's own clock gate and flip-flop cells
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc most_used {pattern insts} {
  set counts {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match $pattern $master]} { dict incr counts $master }
  }
  if {![dict size $counts]} { error "no cell matches $pattern" }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} { lappend registers $inst }
}
set register_file [open $out/registers.txt w]
foreach inst $registers {
  puts $register_file "[$inst getName] [join [lmap value [centre $inst] { format %.3f $value }] { }]"
}
close $register_file
set flop_master [most_used * $registers]
set gate_master [most_used ICG* [$block getInsts]]
puts "registers: [llength $registers], flip-flop cell $flop_master, clock gate cell $gate_master"

# Cluster cells, kinds with their masters; every master is checked before anything is placed.
set spare_cells [list dff0 $flop_master dff1 $flop_master icg0 $gate_master xor0 XOR2x1_ASAP7_75t_L \
  aoi0 AOI22x1_ASAP7_75t_L oai0 OAI22x1_ASAP7_75t_L buf0 BUFx4f_ASAP7_75t_L nand0 NAND2x1_ASAP7_75t_L \
  nand1 NAND2x1_ASAP7_75t_L nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L inv0 INVx2_ASAP7_75t_L \
  inv1 INVx2_ASAP7_75t_L tie0 TIELOx1_ASAP7_75t_L]
foreach {kind master} $spare_cells {
  if {[$db findMaster $master] eq "NULL"} { error "spare $kind: no cell $master in the LEF" }
}

# Keep-out round the stall flops' output nets
# A tie net on the track beside hold_q's output net added 0.13 fF to it and took 1.1 ps from the stall,
# so no spare cell comes within the keep-out of these nets' pins and wire shapes, and no cluster is sited there.
set keepout [expr {round($::env(SPARE_STALL_KEEPOUT) * $dbu)}]
set keepout_boxes {}
set stall_nets {}
foreach cell [get_cells {u_stall.hold_q* u_egress.need* u_cov_seq.in_need*}] {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend stall_nets [$iterm getNet] }
  }
}
if {[llength $stall_nets] < 3} { error "stall flops: [llength $stall_nets] output nets found, 3 or more expected" }
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net $stall_nets {
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  if {[$net getWire] eq "NULL"} { error "stall net [$net getName] has no wire" }
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} { lappend boxes [$shape getBox] }
  foreach box $boxes {
    lappend keepout_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
set keepout_file [open $out/keepout.txt w]
foreach box $keepout_boxes { puts $keepout_file [join [lmap value $box { format %.3f [expr {$value / double($dbu)}] }] { }] }
close $keepout_file
puts "stall keep-out: [llength $stall_nets] nets, [llength $keepout_boxes] boxes"

# Sites from the cover of the registers
set sites_file $out/clusters.txt
set cover [exec python3 $::env(FLOW_DIR)/../scripts/spare_cover.py --registers $out/registers.txt --tiles $::env(SPARE_TILES) \
  --reach $::env(SPARE_REACH) --margin $::env(SPARE_MARGIN) --keepout $out/keepout.txt --out $sites_file]
puts $cover
set sites {}
set sites_in [open $sites_file]
foreach line [split [string trim [read $sites_in]] \n] { lappend sites $line }
close $sites_in

# Occupied spans of each row once the fill is out: cells, macros with their halos, placement blockages
remove_fillers
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [expr {([$box yMin] - $row_base) / $row_height}] [list [$row getOrient] [$box xMin] [$box xMax] [$box yMin]]
}
set taken {}
set channels {}

proc take_area {spans x0 y0 x1 y1} {
  upvar #0 $spans taken
  set first [expr {int(floor(($y0 - $::row_base) / double($::row_height)))}]
  set last [expr {int(ceil(($y1 - $::row_base) / double($::row_height))) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken $index [list $x0 $x1]
  }
}

proc take {spans box {grow 0}} {
  take_area $spans [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  take taken [$inst getBBox] [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
}
foreach blockage [$block getBlockages] { take channels [$blockage getBBox] }
foreach box $keepout_boxes { take_area taken {*}$box }

# The legal place nearest a point for a cell of some width: the closest gap of a nearby row that fits it.
# A cluster sited in a pin channel may use the channel's sites.
proc free_place {x y width in_channel} {
  set best {}
  set centre_row [expr {int(floor(($y - $::row_base) / double($::row_height)))}]
  set window [expr {30 * $::dbu}]
  for {set index [expr {$centre_row - 12}]} {$index <= $centre_row + 12} {incr index} {
    if {![dict exists $::rows $index]} continue
    set spans {}
    if {[dict exists $::taken $index]} { lappend spans {*}[dict get $::taken $index] }
    if {!$in_channel && [dict exists $::channels $index]} { lappend spans {*}[dict get $::channels $index] }
    set near [lmap span $spans { expr {[lindex $span 1] > $x - $window && [lindex $span 0] < $x + $window ? $span : [continue]} }]
    foreach segment [dict get $::rows $index] {
      lassign $segment orient row_x0 row_x1 row_y
      set low [expr {max($row_x0, $x - $window)}]
      set end [expr {min($row_x1, $x + $window)}]
      foreach span [concat [lsort -integer -index 0 $near] [list [list $end $end]]] {
        lassign $span span_x0 span_x1
        set high [expr {min($span_x0, $end)}]
        set place [expr {max($low, min($x - $width / 2, $high - $width))}]
        set place [expr {$row_x0 + int(ceil(($place - $row_x0) / double($::site_width))) * $::site_width}]
        if {$place + $width > $high} {
          set place [expr {$row_x0 + int(floor(($high - $width - $row_x0) / double($::site_width))) * $::site_width}]
        }
        if {$place >= $low && $place + $width <= $high} {
          set distance [expr {abs($place + $width / 2.0 - $x) + abs($row_y + $::row_height / 2.0 - $y)}]
          if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $place $row_y $orient] }
        }
        set low [expr {max($low, $span_x1)}]
      }
    }
  }
  if {![llength $best]} { error "no free place near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]" }
  return [lrange $best 1 end]
}

# Cells of each cluster at the free places nearest its site, widest first
set new_cells {}
set tie_nets {}
foreach site $sites {
  lassign $site cluster x y in_channel
  foreach {kind master} $spare_cells {
    set width [[$db findMaster $master] getWidth]
    lassign [free_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width $in_channel] place_x place_y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$kind]
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    take taken [$inst getBBox]
    lappend new_cells $inst
  }

  # Tie net on every input, outputs open
  set tie [$block findInst spare_${cluster}_tie0]
  set net [odb::dbNet_create $block spare_${cluster}_low0]
  [$tie findITerm L] connect $net
  foreach inst [lrange $new_cells end-13 end] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { $iterm connect $net }
    }
  }
  lappend tie_nets $net
}
global_connect
puts "spare clusters: [llength $sites], cells added: [llength $new_cells]"

global_route -start_incremental
legalize_alone $new_cells

# Spread of each cluster once legalized
set spread_report [open $reports/spare_clusters.txt w]
puts $spread_report [join {cluster site_x site_y cells_x_min cells_y_min cells_x_max cells_y_max} \t]
set widest 0.0
foreach site $sites {
  lassign $site cluster x y
  set boxes [lmap inst $new_cells { expr {[string match spare_${cluster}_* [$inst getName]] ? [$inst getBBox] : [continue]} }]
  set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu)}]
  set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu)}]
  set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu)}]
  set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu)}]
  set spread [expr {max(abs($x - $x_min), abs($x_max - $x)) + max(abs($y - $y_min), abs($y_max - $y))}]
  set widest [expr {max($widest, $spread)}]
  puts $spread_report [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $cluster $x $y $x_min $y_min $x_max $y_max]
}
close $spread_report
puts "spare spread: widest cluster reaches [format %.2f $widest] um from its site"
if {$widest > $::env(SPARE_MARGIN)} { error "a cluster spreads [format %.2f $widest] um from its site, more than the cover's margin" }

# Routing of the tie nets; neighbouring wires that the new cells block are rerouted by the router
puts "nets routed: [llength $tie_nets]"
reroute_nets $tie_nets
set markers [route_and_fill $reports]

source $::env(FLOW_DIR)/write_views.tcl

if {$markers} { error "$markers routing markers left, see $reports/drc.rpt" }
