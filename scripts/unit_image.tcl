# Cells, nets, macro pins and ports of a layout database as text, for scripts/unit_image.py
if {[info exists ::env(NUM_THREADS)]} { set_thread_count $::env(NUM_THREADS) }
read_db $::env(IN_DB)

set block [ord::get_db_block]
set out [open $::env(UNIT_DUMP) w]
fconfigure $out -buffering full

proc box_text {box} { return "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]" }

puts $out "dbu\t[$block getDbUnitsPerMicron]"
puts $out "die\t[box_text [$block getDieArea]]"
puts $out "core\t[box_text [$block getCoreArea]]"

# Instances; fill cells are left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  puts $out "inst\t[$inst getId]\t[$inst getName]\t[$master getName]\t$type\t[box_text [$inst getBBox]]\t[$inst getOrient]"
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      puts $out "mpin\t[$inst getId]\t[[$iterm getMTerm] getName]\t[box_text [$iterm getBBox]]"
    }
  }
}

# Signal nets with every pin on them
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set line "net\t[$net getName]\t$type"
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    append line "\t[[$iterm getInst] getId]:[$mterm getName]:[$iterm getIoType]:[$mterm getSigType]"
  }
  foreach bterm [$net getBTerms] {
    append line "\tport:[$bterm getName]:[$bterm getIoType]"
  }
  puts $out $line
}

# Ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[box_text [$bterm getBBox]]"
}

close $out
puts "unit dump: [$block getName] written to $::env(UNIT_DUMP)"
