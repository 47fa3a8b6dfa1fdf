# Pulse-width slack in OpenSTA, from the width arcs of the cells' clock pins

# A figure of the timer in ps, or INF where the pin has no arrival of that edge
proc pulse_width_figure {value} {
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} { return INF }
  return $value
}

# The narrowest pulse of CLOCK at PINS against each pin's own minimum width: {high {slack pin} low {slack pin}}.
# A pulse is measured between the arrivals of its two edges on the same side (both early or both late), since one
# clock edge reaches a pin along one path. The width arcs' values come in seconds.
proc pulse_width_slacks {pins clock} {
  set period [get_property [get_clocks $clock] period]
  set worst {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "width"} continue
      foreach arc [$edge timing_arcs] {
        set open [$arc from_edge_name]
        set close [dict get {rise fall fall rise} $open]
        set sense [dict get {rise high fall low} $open]
        set needed [expr {[tcl::mathfunc::max {*}[$edge arc_delays $arc]] * 1e12}]
        foreach side {max min} {
          set opened [pulse_width_figure [sta::pin_property $pin arrival_${side}_$open]]
          set closed [pulse_width_figure [sta::pin_property $pin arrival_${side}_$close]]
          if {$opened eq "INF" || $closed eq "INF"} continue
          set slack [expr {fmod($closed - $opened + 2 * $period, $period) - $needed}]
          if {![dict exists $worst $sense] || $slack < [lindex [dict get $worst $sense] 0]} {
            dict set worst $sense [list $slack [get_full_name $pin]]
          }
        }
      }
    }
    $edges finish
  }
  return $worst
}

# The width of a pulse of CLOCK at its port NAME, in ps
proc port_pulse_width {name clock sense} {
  set pin [sta::get_port_pin [get_ports $name]]
  set period [get_property [get_clocks $clock] period]
  set rise [sta::pin_property $pin arrival_max_rise]
  set fall [sta::pin_property $pin arrival_max_fall]
  set high [expr {fmod($fall - $rise + 2 * $period, $period)}]
  return [expr {$sense eq "high" ? $high : $period - $high}]
}
