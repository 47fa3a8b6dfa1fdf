# Synthesis of pmi_engine with gatesyn: gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RTL_FILES..
lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# Slow corner, LVT first so that it sets the units and the base cells, then SLVT, then the SRAMs
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                     $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                     $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                     $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Wires of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
flow_source $platform/setRC.tcl

# Cells left out: the platform's small sizes, scan flops (swapped in at the floorplan), and DFFHQx4,
# which has no scan twin, so that every flop maps to DFFHQN
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

# Registers stay as written and store the true value, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/$top.v
report_cell_usage
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.txt
