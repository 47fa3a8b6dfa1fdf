# Macro placement from the data flow
# The covariance banks stand on the south edge in two pairs whose pin edges face across a side channel:
# sb0 (MY) and wb0 (R0) in the west, wb1 (MY) and sb1 (R0) in the east. Both lanes read every bank, so
# they sit in the centre channel between the pairs, on either side of u_iter. The eigenvector RAMs sit
# in the upper right with their pins west toward the beam fit, and the estimate buffer under the
# ingress pins with its pins east toward the operand network. Macro pins lie on the west edge in R0.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

proc macro_by_wrapper {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macro of $wrapper: found [llength $found]" }
  return [lindex $found 0]
}

# Offsets in the core snap to whole sites and rows
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

# South row
set bank_width 16.72
set side_channel 30.024
set centre_width [expr {$core_width - 4 * $bank_width - 2 * $side_channel}]
set south_row [list \
  u_cov_sb0 0 \
  u_cov_wb0 [expr {$bank_width + $side_channel}] \
  u_cov_wb1 [expr {2 * $bank_width + $side_channel + $centre_width}] \
  u_cov_sb1 [expr {3 * $bank_width + 2 * $side_channel + $centre_width}]]

# Upper half
set eig_width 16.72
set eig_height 42.0
set eig_channel 14.04
set eig_y [expr {$core_height - 16.0 - $eig_height}]
set eig2_x [expr {$core_width - $eig_width}]
set upper [list \
  u_eig2 $eig2_x $eig_y \
  u_eig1 [expr {$eig2_x - $eig_width - $eig_channel}] $eig_y \
  u_eig0 [expr {$eig2_x - 2 * ($eig_width + $eig_channel)}] $eig_y \
  u_est_buf 40.0 [expr {$core_height - 10.0 - 33.6}] \
  u_iter [expr {$core_width / 2 - 4.18}] 28.0]

set placements {}
foreach {wrapper x} $south_row {
  lappend placements $wrapper $x 0.0
}
lappend placements {*}$upper

foreach {wrapper x y} $placements {
  set inst [macro_by_wrapper $block $wrapper]
  set orient [dict get $macro_orient $wrapper]
  set x [expr {$core_x0 + [snap $x $site_width]}]
  set y [expr {$core_y0 + [snap $y $row_height]}]
  # Down a row at a time until the pins meet the M4 tracks
  while {round(($y + $macro_pin_offset - $m4_track_offset) * 1000) % round($m4_track_pitch * 1000)} {
    set y [expr {$y - $row_height}]
  }
  # The last site of the row may not fit a bank exactly: keep it inside the core.
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$x + $width > $core_x0 + $core_width} { set x [expr {$x - $site_width}] }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Soft blockages in front of each macro's pin edge, as deep as pin_channel_depth
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set depth [expr {round(($pin_channel_depth + $macro_halo) * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {max([$core xMin], [$box xMin] - $depth)}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {min([$core xMax], [$box xMax] + $depth)}]
  }
  if {$x1 > $x0} {
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
  }
}

# Soft blockages over the narrow channels between macros side by side, where logic would crowd the
# wires that leave the pins
set channel_limit [expr {round(20.0 * $dbu)}]
set macro_insts [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach left $macro_insts {
  foreach right $macro_insts {
    set a [$left getBBox]
    set b [$right getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$gap > 0 && $gap <= $channel_limit && $y1 > $y0} {
      set blockage [odb::dbBlockage_create $block [$a xMax] $y0 [$b xMin] $y1]
      $blockage setSoft
    }
  }
}
