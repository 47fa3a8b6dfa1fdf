# Scan flops: each DFFHQN becomes the SDFH of its size and Vt, under the same name
# SDFH has only QN, as DFFHQN has, so the logic keeps its polarity and the chains invert. Flops with an
# asynchronous reset (the reset synchronizers) have no scan twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_en has no net" }

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $name -> size vt]} continue
  set scan_size [expr {min($size, 4)}]
  set scan_master [$db findMaster SDFHx${scan_size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan twin for $name" }
  # swapMaster needs equal pin lists, so the flop is made anew under its own name.
  set inst_name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend pins [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
global_connect
