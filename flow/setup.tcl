# Libraries, corners and wire values shared by every stage
source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(LAYOUT_OPTIONS)]} { source $::env(LAYOUT_OPTIONS) }
set_thread_count $::env(NUM_THREADS)

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  set lef $platform_dir/lef/$macro.lef
  if {[info exists ::env(MACRO_LEF_DIR)] && [file exists $::env(MACRO_LEF_DIR)/$macro.lef]} {
    set lef $::env(MACRO_LEF_DIR)/$macro.lef
  }
  read_lef $lef
}

# Slow corner for setup, fast corner for hold; the SRAMs have one typical view, used at both.
# The sequential libraries are the run-time copies whose clock gates pass a held-open clock.
# A session that writes timing views loads one corner alone (LAYOUT_CORNERS).
set corner_tags {slow SS fast FF typ TT}
set corners {slow fast}
if {[info exists ::env(LAYOUT_CORNERS)]} { set corners $::env(LAYOUT_CORNERS) }
define_corners {*}$corners
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt $slow_vts {
    foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$lib
    }
    read_liberty -corner $corner $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Wire values
# The platform's clock figure (51 ohm/um) is far above M5's, where the tree's trunks run.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Cells that layout must not add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* DHL* DLL*}

# Nets of the stream inputs, from each port to its input buffer and on to its loads
proc stream_input_nets {} {
  set nets {}
  foreach port [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}] {
    set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set out [[$iterm getInst] findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    }
  }
  return $nets
}
