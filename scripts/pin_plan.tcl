# Pin plan of flow/pins.tcl without a layout: tclsh scripts/pin_plan.tcl DIE_TOP_UM, with FLOW_DIR and
# FLOW_HOME set. Prints each place_pin call as "name layer x_um y_um", in the order pins.tcl makes them.
source $::env(FLOW_DIR)/settings.tcl
set dbu 1000
set die_top_dbu [expr {round([lindex $argv 0] * $dbu)}]

# Stand-ins for the database calls that pins.tcl makes
namespace eval ord {
  proc get_db_block {} { return ::plan_block }
}
proc ::plan_block {method args} {
  switch -- $method {
    getDbUnitsPerMicron { return $::dbu }
    getDieArea { return ::plan_die }
    getBTerms { return {} }
    default { error "pin_plan.tcl: no stand-in for $method" }
  }
}
proc ::plan_die {method} {
  if {$method ne "yMax"} { error "pin_plan.tcl: no stand-in for die $method" }
  return $::die_top_dbu
}
proc place_pin {args} {
  foreach key {-pin_name -layer -location} {
    set at [lsearch -exact $args $key]
    if {$at < 0} { error "pin_plan.tcl: place_pin without $key" }
    set option($key) [lindex $args $at+1]
  }
  lassign $option(-location) x y
  puts [format "%s %s %.4f %.4f" $option(-pin_name) $option(-layer) $x $y]
}

source $::env(FLOW_DIR)/pins.tcl
