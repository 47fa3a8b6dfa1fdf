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
