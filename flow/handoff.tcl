# Hand-off views of one corner: Liberty model, and at the slow corner the LEF abstract and north pins
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_VIEWS)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set corner [lindex $corners 0]
set out $::env(OUT_DIR)
write_timing_model -corner $corner -library_name ${top}_$corner $out/${top}_$corner.lib

# LEF abstract and north-edge pins, once
if {$corner eq "slow"} {
  write_abstract_lef $out/$top.lef

  # North-edge pins, west to east
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_top [[$block getDieArea] yMax]
  set north {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMax] != $die_top} continue
        lappend north [list [$bterm getName] [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
          [expr {([$box xMax] - [$box xMin]) / double($dbu)}]]
      }
    }
  }
  set pin_file [open $out/${top}_north_pins.txt w]
  puts $pin_file "# pin layer x_um y_um width_um"
  foreach entry [lsort -real -index 2 $north] {
    lassign $entry name layer x y width
    puts $pin_file [format "%s %s %.3f %.3f %.3f" $name $layer $x $y $width]
  }
  close $pin_file
  puts "north pins: [llength $north]"
}
