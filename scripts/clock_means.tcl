# Mean clock arrival at the registers of each clock, core clock skew and the worst register clock pin slew,
# on the extracted layout at one corner (LAYOUT_CORNERS), as the port budgets count them
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set worst 0.0
foreach pin [all_registers -clock_pins] { set worst [expr {max($worst, [get_property $pin slew_max])}] }
foreach clock {core_clk apb_clk} {
  puts [format "clock means at %s: %s %.1f ps" [lindex $corners 0] $clock [mean_clock_arrival $clock]]
}
puts [format "clock pin slew at %s: worst %.1f ps" [lindex $corners 0] $worst]
report_clock_skew -clock core_clk
