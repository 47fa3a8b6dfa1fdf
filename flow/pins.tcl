# Pins: the stream switch's order on the north edge, APB, clocks and scan on the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

proc on_track {value offset pitch} { expr {$offset + round(($value - $offset) / $pitch) * $pitch} }

# North edge, evenly spread over the core's width on M5 tracks
set north {}
set pin_file [open $north_pin_file]
foreach line [split [read $pin_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend north $line
}
close $pin_file
set north_start [expr {$core_margin + 1.0}]
set north_pitch [expr {($core_width - 2.0) / ([llength $north] - 1)}]
set index 0
foreach name $north {
  set x [on_track [expr {$north_start + $index * $north_pitch}] 0.012 0.048]
  place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_top] -force_to_die_boundary
  incr index
}

# West edge: APB in the upper half beside the register block, clocks and resets at mid height,
# scan in the lower part, all on M4 tracks
proc west_group {names from to layer} {
  set pitch [expr {[llength $names] > 1 ? ($to - $from) / ([llength $names] - 1) : 0}]
  set index 0
  foreach name $names {
    set y [on_track [expr {$from + $index * $pitch}] $::m4_track_offset $::m4_track_pitch]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    incr index
  }
}
set apb {apb_pslverr apb_pready}
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend apb "apb_prdata\[$bit\]" }
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend apb "apb_pwdata\[$bit\]" }
for {set bit 11} {$bit >= 0} {incr bit -1} { lappend apb "apb_paddr\[$bit\]" }
lappend apb apb_pwrite apb_penable apb_psel
set clocks {core_rst_n core_clk apb_rst_n apb_clk}
set scan {scan_mode scan_en}
for {set chain 8} {$chain >= 0} {incr chain -1} { lappend scan "scan_out\[$chain\]" }
for {set chain 8} {$chain >= 0} {incr chain -1} { lappend scan "scan_in\[$chain\]" }
set mid [expr {$core_margin + $core_height / 2}]
west_group $scan [expr {$core_margin + 0.10 * $core_height}] [expr {$core_margin + 0.35 * $core_height}] $west_pin_layer
west_group $clocks [expr {$mid - 3.0}] [expr {$mid + 3.0}] $west_pin_layer
west_group $apb [expr {$core_margin + 0.58 * $core_height}] [expr {$core_margin + 0.97 * $core_height}] $west_pin_layer

# Every port must have been placed by the lists above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no place" }
}
