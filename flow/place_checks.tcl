# Placement gate: constraints of one mode, macros and supplies on the placed design
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)
set failures {}

# Constraints
# Every object that the SDC names must exist, so a not-found warning while it is read fails the stage.
tee -variable sdc_log "read_sdc $::env(SDC)"
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[WARNING [A-Z]+-[0-9]+\].*not found} $line]} { lappend failures "sdc: $line" }
}

tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay}
if {[regexp {Warning:} $setup_log]} { lappend failures "check_setup: [string trim $setup_log]" }

# The resets are asynchronous and bounded by set_max_delay alone, so they carry no input delay.
set async_inputs {core_rst_n apb_rst_n}
tee -variable input_log {check_setup -verbose -no_input_delay}
foreach line [split $input_log "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} continue
  if {$name ni $async_inputs} { lappend failures "input without delay: $name" }
}

if {[info exists ::env(LAYOUT_CHECKS)] && $::env(LAYOUT_CHECKS)} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set site [expr {round($site_width * [$block getDbUnitsPerMicron])}]
  set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]

  # Macros
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  if {[llength $macros] != [dict size $macro_orient]} {
    lappend failures "macros: [llength $macros] placed, [dict size $macro_orient] planned"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set planned ""
    dict for {wrapper orient} $macro_orient {
      if {[regexp "(^|\[./\])${wrapper}\[./\]" $name]} { set planned $orient }
    }
    if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
    if {[$inst getOrient] ne $planned} { lappend failures "macro $name is [$inst getOrient], planned '$planned'" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
      lappend failures "macro $name is off the site and row grid"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[$a getId] >= [$b getId]} continue
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        lappend failures "macros [$a getName] and [$b getName] overlap"
      }
    }
  }

  # Supplies
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || !$connected} {
      lappend failures "supply $net is not connected throughout ($connected)"
    }
  }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "placement gate: [llength $failures] failures on $::env(SDC)" }
puts "placement gate passed on [file tail $::env(SDC)]"
