# Steps shared by the routing stage and the edits of a routed layout

# Legalization with every other cell locked
proc legalize_alone {cells} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || $inst in $cells} continue
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement
}

# Signal nets on the cells, added to a dictionary of nets by name
proc add_signal_nets {nets cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Touched nets lose their wires before the incremental global route ends
proc reroute_nets {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
}

# Detailed route, fill and supplies; gives the router's marker count
proc route_and_fill {reports} {
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  set drc_text ""
  if {[file exists $reports/drc.rpt]} {
    set drc_file [open $reports/drc.rpt]
    set drc_text [read $drc_file]
    close $drc_file
  }
  set markers [regexp -all {violation type} $drc_text]
  puts "routing markers: $markers"

  filler_placement $::fill_cells
  global_connect
  check_placement
  return $markers
}
