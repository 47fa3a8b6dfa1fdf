# Technology, cell and macro abstracts, with the run-time copies of MACRO_LEF_DIR where they exist
proc handoff_read_lefs {} {
  upvar #0 platform_dir platform_dir macro_masters macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macro_masters {
    set lef $platform_dir/lef/$macro.lef
    if {[file exists $::env(MACRO_LEF_DIR)/$macro.lef]} { set lef $::env(MACRO_LEF_DIR)/$macro.lef }
    read_lef $lef
  }
}

# Liberty files of one corner (SS, TT or FF) for timing the hand-off: the kit's, with the sequential
# views from the hand-off's lib folder, where the clock gates pass a held-open clock
proc handoff_libraries {tag seq_dir} {
  upvar #0 platform_dir platform_dir slow_vts slow_vts macro_masters macro_masters
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $slow_vts {
    foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      lappend files $lib_dir/asap7sc7p5t_$lib
    }
    lappend files $seq_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# Every library of one corner (slow, typ or fast) read in OpenSTA, as handoff_libraries lists them; gives the tag
proc read_corner_libraries {corner seq_dir} {
  set tag [dict get {slow SS typ TT fast FF} $corner]
  foreach lib [handoff_libraries $tag $seq_dir] {
    read_checked read_liberty $lib
  }
  return $tag
}

# A command that reads the hand-off in OpenSTA, run at global scope; any warning counts as a failure.
proc read_checked {command args} {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 [list $command {*}$args] } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error "$command: $message" }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp {^Warning 1212:} $line]} { error "$command: $line" }
  }
}

# The text of a hand-off SDC with its budgets counted from the clock ports, since a Liberty view holds no register
# to refer to, and without its driving cells, which give way to slews set apart
proc port_budget_sdc {text name} {
  set references [regexp -all -inline -line {^set\s+(\w+_reference)\s+\[get_pins\s+\{[^\}]+\}\]$} $text]
  if {![llength $references]} { error "$name names no reference register" }
  if {![regexp -line {^set_driving_cell\s} $text]} { error "$name gives no driving cell" }
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^set\s+\w+_reference\s} $line] || [regexp {^set_driving_cell\s} $line]} continue
    lappend lines [regsub -all {\s-reference_pin\s+\$\w+_reference} $line {}]
  }
  return "[join $lines "\n"]\n"
}

# A top that holds only the block's Liberty cell MODEL, with the ports of the Verilog NETLIST as its own, written to
# WRAPPER and linked; the cell's library is read first
proc read_liberty_top {netlist model wrapper} {
  read_checked read_liberty $model
  set netlist_file [open $netlist]
  set head {}
  while {[gets $netlist_file line] >= 0 && ![regexp {^\s*wire\s} $line]} { lappend head $line }
  close $netlist_file
  set declarations [lsearch -all -inline -regexp $head {^\s*(input|output)\s}]
  set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
  if {![llength $names]} { error "no port declarations in $netlist" }
  set file [open $wrapper w]
  puts $file "module pmi_engine_top ([join $names {, }]);"
  foreach line $declarations { puts $file $line }
  puts $file "  pmi_engine u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  read_checked read_verilog $wrapper
  read_checked link_design pmi_engine_top
}

# Read the hand-off SDC NAME counted from the clock ports, through a copy written to COPY with the lines EXTRA after it
proc read_port_budget_sdc {name copy {extra ""}} {
  set file [open $name]
  set text [read $file]
  close $file
  set file [open $copy w]
  puts -nonewline $file [port_budget_sdc $text $name]
  puts -nonewline $file $extra
  close $file
  read_checked read_sdc $copy
}
