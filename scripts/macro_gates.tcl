# Clock gates of the macro clock pins, for the timing scripts

# Loads of a clock net, through buffers and inverters
proc clock_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    set cell [get_lib_cells -of_objects $inst]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend loads {*}[clock_loads [get_nets -of_objects $output]]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# Gates whose output reaches a macro clock pin, by name, each with its instance and those pins
proc macro_clock_gates {} {
  set macro_gates {}
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set macro_pins {}
    foreach load [clock_loads [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]] {
      if {[string match fake* [get_property [$load instance] ref_name]]} { lappend macro_pins [get_full_name $load] }
    }
    if {[llength $macro_pins]} { dict set macro_gates [get_full_name $gate] [list $gate $macro_pins] }
  }
  return $macro_gates
}
