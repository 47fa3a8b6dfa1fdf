# Liberty files of one ASAP7 corner, LVT then SLVT, then the SRAMs: tclsh tools/liberty_list.tcl FLOW_HOME SS|FF
lassign $argv flow_home tag
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set files {}
foreach vt {LVT SLVT} {
  lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  lappend files $lib_dir/$macro.lib
}
puts [join $files " "]
