# Clock trees of core_clk and apb_clk, timing repair at both corners and legalization
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set reports $::env(OUT_DIR)/reports
file delete -force $reports
file mkdir $reports

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, with an offset of its own against the
# registers, so their clock pins are taken off here and hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni $macro_clock_pins} continue
    lappend macro_clocks [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_leaf_fanout

proc is_register {inst} { regexp {^(SDFH|DFF)} [[$inst getMaster] getName] }

# SRAM clock pins on the register tree
# Each macro gets a buffer of its own beside its clock pins, fed beside the nearest net one level below
# the root buffer, where the clock gates hang. The macros then take their clock 20 to 45 ps (SS) before
# the registers that write them, which covers most of their 50 ps of input hold without hold buffers;
# fed beside the register leaves, five of them came up to 45 ps late and took about 1,000.
proc tree_level {net depth} {
  if {$depth == 0} { return [list $net] }
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend nets {*}[tree_level [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    }
  }
  return $nets
}

set macro_pins {}
foreach {name pin_name root} $macro_clocks { dict lappend macro_pins $name $pin_name }
set dbu [$block getDbUnitsPerMicron]
set feeds {}
dict for {name pin_names} $macro_pins {
  set inst [$block findInst $name]
  set root [lindex $macro_clocks [expr {[lsearch -exact $macro_clocks $name] + 2}]]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
  set feed ""
  set best_distance 1e30
  foreach net [tree_level [$block findNet $root] $macro_clock_depth] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set feed $net
      set best_distance $distance
    }
  }
  if {$feed eq ""} { error "no net of $root at depth $macro_clock_depth for $name" }
  dict lappend feeds [$feed getName] $name
  puts [format "macro clock %s fed beside %s, driver %.1f um away" $name [$feed getName] [expr {$best_distance / double($dbu)}]]
}

# SRAM feed buffers
# The macro wires are kept off the feed nets, which the tree balanced without them. Hung on the net
# above the stream registers' clock gate, three macro buffers and 200 um of wire clocked those registers
# 6 ps (FF) to 12 ps (SS) late and cost about 90 hold buffers at the input ports (run 017). Each feed
# net's driver gets a twin on the same input net and at the same place, which drives the macros alone.
dict for {feed_name names} $feeds {
  set driver [[[$block findNet $feed_name] getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  set loads {}
  foreach name $names {
    foreach pin_name [dict get $macro_pins $name] {
      [[$block findInst $name] findITerm $pin_name] connect $input
      lappend loads [get_pins $name/$pin_name]
    }
  }
  lassign [$driver getLocation] dx dy
  insert_buffer -buffer_cell $macro_clock_buffer -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
    -load_pins $loads -buffer_name [$driver getName]_sram -net_name ${feed_name}_sram
}

dict for {name pin_names} $macro_pins {
  set inst [$block findInst $name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
  set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
  set location [list [expr {$x / double($dbu) + $side * ($macro_halo + 1.0)}] [expr {$y / double($dbu)}]]
  insert_buffer -buffer_cell $macro_clock_buffer -location $location \
    -load_pins [lmap pin_name $pin_names { get_pins $name/$pin_name }] \
    -buffer_name [string map {. _} $name]_clk -net_name [string map {. _} $name]_clk
}

# Short gated clocks
# A clock gate with a few registers can be left without a buffer of its own; one is added in front
# of its registers so that every register clock pin hangs on a tree.
set untreed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set registers [llength [lmap iterm [$net getITerms] { expr {[is_register [$iterm getInst]] ? $iterm : [continue]} }]]
  if {$registers == 0} continue
  puts "clock gate [$inst getName] drives $registers registers directly"
  incr untreed
  insert_buffer -net [$net getName] -buffer_cell $gated_clock_buffer \
    -buffer_name [$inst getName]_leaf -net_name [$net getName]_leaf
}
puts "short gated clocks given a leaf buffer: $untreed"

source $::env(FLOW_DIR)/scan_reorder.tcl

# Port budgets follow the tree from here on
# Their reference register is picked from the clock arrivals as the SDC is read, so the wires are
# estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew > $reports/skew_before_repair.rpt
report_worst_slack -max
report_worst_slack -min

# Repair: setup at the slow corner, hold at the fast one
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
# Stream inputs left to the ECO
# Their nets are held through this hold repair, so that the ECO pads the beat registers' inputs once, on
# extracted wires and at its own margin. Padded here to 10 ps and up to a buffer's step beyond, they kept
# 17 ps at the median at sign-off, where 8 would do (run 017).
set stream_nets [stream_input_nets]
foreach net $stream_nets { $net setDoNotTouch 1 }
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
foreach net $stream_nets { $net setDoNotTouch 0 }
detailed_placement
check_placement

# Scan enable tree
set scan_net [[$block findBTerm scan_en] getNet]
set scan_loads [lmap iterm [$scan_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set scan_buffers [lsearch -all -regexp [lmap iterm $scan_loads { [[$iterm getInst] getMaster] getName }] {^BUF}]
if {[llength $scan_loads] == 0 || [llength $scan_buffers] != [llength $scan_loads]} {
  error "scan_en drives [llength $scan_loads] loads, of which [llength $scan_buffers] buffers"
}

# Every register clock pin behind a clock buffer
set bare 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { incr bare }
}
if {$bare} { error "$bare register clock pins hang on no clock buffer" }

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew > $reports/skew.rpt
report_clock_skew -hold >> $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format summary > $reports/setup_summary.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format summary > $reports/hold_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

write_db $::env(OUT_DIR)/4_cts.odb
write_def $::env(OUT_DIR)/4_cts.def
