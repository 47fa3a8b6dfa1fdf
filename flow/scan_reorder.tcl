# Scan chains reordered by clock tree leaf, once the tree is built
# Placement stitched each chain gate by gate. Inside a gate, a link between two leaf buffers still
# carries their skew, so each gate's run of a chain is walked leaf by leaf here, nearest first. Every
# chain keeps its flops, its first and its last flop, so that the stitch report of placement holds.

set block [ord::get_db_block]

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_plain_buffer {inst} { regexp {^BUF} [[$inst getMaster] getName] }

# Scan inputs behind a net, through buffers
proc scan_loads {net buffers_name} {
  upvar $buffers_name buffers
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[is_plain_buffer $inst]} {
      set more [scan_loads [[$inst findITerm Y] getNet] buffers]
      if {[llength $more]} {
        lappend buffers $inst
        lappend found {*}$more
      }
    }
  }
  return $found
}

# Output ports behind a net, through buffers
proc port_loads {net} {
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_plain_buffer [$iterm getInst]]} {
      lappend ports {*}[port_loads [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $ports
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# Nearest-neighbour walk through flops from a point
proc nearest_walk {flops x y} {
  set left [lmap inst $flops { list $inst {*}[centre_of $inst] }]
  set walk {}
  while {[llength $left]} {
    set pick 0
    set best {}
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set pick $index
      }
      incr index
    }
    lassign [lindex $left $pick] inst x y
    lappend walk $inst
    set left [lreplace $left $pick $pick]
  }
  return $walk
}

# Chains as stitched
set chain_count [expr {$core_chains + $apb_chains}]
set chains {}
set scan_buffers {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set next [scan_loads $net scan_buffers]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { error "scan chain $chain forks after [llength $order] flops" }
    set inst [lindex $next 0]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $order] == 0} { error "scan chain $chain has no flops" }
  if {"scan_out\[$chain\]" ni [port_loads $net]} { error "scan chain $chain ends at [[lindex $order end] getName], off scan_out" }
  lappend chains $order
  incr chained [llength $order]
}
set scan_flops [llength [lmap inst [$block getInsts] { expr {[is_scan_flop $inst] ? $inst : [continue]} }]]
if {$chained != $scan_flops} { error "the chains hold $chained of $scan_flops scan flops" }

# New order: gate runs as stitched, leaves nearest first inside each run
set links 0
set leaf_links_before 0
set leaf_links_after 0
set index 0
foreach order $chains {
  set first [lindex $order 0]
  set last [lindex $order end]
  set runs {}
  set run {}
  set run_gate ""
  foreach inst $order {
    set gate [gate_of $inst]
    if {$gate ne $run_gate && [llength $run]} {
      lappend runs $run
      set run {}
    }
    set run_gate $gate
    lappend run $inst
  }
  lappend runs $run

  lassign [centre_of $first] x y
  set result {}
  foreach run $runs {
    set leaves {}
    foreach inst $run {
      if {$inst eq $first || $inst eq $last} continue
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    if {$first in $run} {
      lappend result $first
      set head_leaf [[[$first findITerm CLK] getNet] getName]
      if {[dict exists $leaves $head_leaf]} {
        set walk [nearest_walk [dict get $leaves $head_leaf] $x $y]
        lappend result {*}$walk
        lassign [centre_of [lindex $walk end]] x y
        dict unset leaves $head_leaf
      }
    }
    set tail_leaf ""
    set tail {}
    if {$last in $run} {
      set tail_leaf [[[$last findITerm CLK] getNet] getName]
      if {[dict exists $leaves $tail_leaf]} {
        set tail [dict get $leaves $tail_leaf]
        dict unset leaves $tail_leaf
      }
    }
    while {[dict size $leaves]} {
      set nearest ""
      set best {}
      dict for {leaf flops} $leaves {
        foreach inst $flops {
          lassign [centre_of $inst] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $leaf
          }
        }
      }
      set walk [nearest_walk [dict get $leaves $nearest] $x $y]
      lappend result {*}$walk
      lassign [centre_of [lindex $walk end]] x y
      dict unset leaves $nearest
    }
    if {$last in $run} {
      lappend result {*}[nearest_walk $tail $x $y] $last
    }
  }
  if {[lsort $result] ne [lsort $order]} { error "scan chain $index lost flops in the reorder" }

  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr leaf_links_before }
  }
  foreach previous [lrange $result 0 end-1] inst [lrange $result 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr leaf_links_after }
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    incr links
  }
  incr index
}

# Buffers that fed only moved links
set removed 0
set left [lsort -unique $scan_buffers]
while {1} {
  set kept {}
  foreach inst $left {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  if {[llength $kept] == [llength $left]} break
  set left $kept
}
puts "scan reorder: $links links relinked, links between clock leaves $leaf_links_before before and $leaf_links_after after, $removed scan buffers removed"
