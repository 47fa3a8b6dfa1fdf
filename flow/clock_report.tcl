# Clock tree figures on the extracted layout at one corner: slew at register clock pins, skew, latency
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock pin slew at %s: worst %.1f ps at %s (limit %s ps)" [lindex $corners 0] $worst $worst_pin $clock_max_slew]
report_clock_skew
report_clock_latency
if {$worst > $clock_max_slew} { error "clock pin slew over $clock_max_slew ps" }
