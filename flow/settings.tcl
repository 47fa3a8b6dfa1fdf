# Layout settings of pmi_engine, by stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top pmi_engine

# Corners
set slow_vts {LVT SLVT}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

# Layers
# Signals run from M2 to M7. M1 carries only cell pins and rails, and M8 and M9 belong to the modem's grid.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Floorplan
# The estimate of the architecture's Floorplan section (8,240 um2 of macros and about 7,300 um2 of
# standard cells at 54%) gave a core of 186 x 155 um. The first synthesis of the RTL measures 9,306 um2 of standard cells once the
# flops are scan flops and the taps are in, so at the starting utilization of 54% the core takes
# (9,306 + 8,240) / 0.54 = 32,490 um2, which at 1.2:1 with the long side north is 197.5 x 164.4 um.
# Sizes snap to whole sites (0.054 um) and rows (0.27 um). The outline is frozen at RTL freeze.
set site_width 0.054
set row_height 0.27
set core_sites 3657
set core_rows 609
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_margin 1.08
set target_utilization 54.0

# Macros
# Orientation of each wrapper's macro: bank pins face their pair's side channel, the others the beam fit and the operand network
set macro_orient {
  u_cov_sb0 MY u_cov_wb0 R0 u_cov_wb1 MY u_cov_sb1 R0
  u_eig0 R0 u_eig1 R0 u_eig2 R0 u_est_buf MY u_iter R0
}
set south_macros {u_cov_sb0 u_cov_wb0 u_cov_wb1 u_cov_sb1}
# Rows are cut this far around each macro, which is also its keep-out for cells.
set macro_halo 2.0
# Soft blockage in front of each macro's pin edge, so that the pins' wires find room.
set pin_channel_depth 4.0

# Pins
set north_pin_layer M5
set west_pin_layer M4
# The macros' M4 pins have their centres 0.012 um above a multiple of 0.048 um from the macro's
# origin. With the macros on the rows (core origin at 1.08 um) they fall halfway between the
# platform's M4 tracks, which the router can't reach, so M4's tracks start at 0.036 um instead and
# every macro sits on a row where its pins meet them. The west pins use the same tracks.
set m4_track_offset 0.036
set m4_track_pitch 0.048
set macro_pin_offset 0.012
set north_pin_file $::env(FLOW_DIR)/pins_north.txt

# Power grid
set rail_pitch 0.54
set mesh_pitch 5.4
set macro_strap_pitch 1.08
set strap_pitch 10.8
set strap_width 0.544

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set core_chains 8
set apb_chains 1
set scan_buffer BUFx4_ASAP7_75t_L
set scan_leaf_fanout 32

# Placement
set place_density 0.62
set utilization_tolerance 4.0

# Clock tree
# The sign-off check holds registers on port paths to 5% of the period (44 ps) of the mean arrival, and the clock pins'
# slew to 60 ps at the typical corner; the tree aims at both at the slow corner.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set gated_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L
# Buffers from the clock port to the net that feeds the macro clock buffers, the root buffer included
set macro_clock_depth 2
set clock_max_skew 30
set clock_max_slew 60
set clock_leaf_fanout 24

# Global route
# M2 and M3 keep the platform's 25% for pin access. Above them the die uses a third of its tracks
# at most, and the only overflow at 25% lay on the pin edge of u_iter, so those layers keep 10%.
set layer_adjustments {M2-M3 0.25 M4-M7 0.10}

# Timing repair
set cts_setup_margin 10
set grt_setup_margin 5
# Hold margins from run 012, which set the flow's hold slack against sign-off's at every FF endpoint.
# On global routes the flow reads hold up to 28 ps better than sign-off, 9 ps at the 99th percentile,
# so 10 ps leaves about 120 endpoints to the ECO. The placement estimate strays further (50 ps worst,
# 13 ps at the 99th percentile), but the global route pass follows it, so it keeps the same margin.
set hold_margin 10
# The ECO's extraction reads hold at most 7.2 ps better than sign-off in either mode (run 014, with
# the port budgets' reference picked on extracted wires). Scan links need 4 ps and the other pins 8,
# but a repair pass takes one margin, and the SI pins took only 67 of the ECO's buffers at 7 ps, so
# both modes use 8.
set eco_hold_margin {shift 8 func 8}
# Options of the layout tool's own that every hold repair takes, set from tools/ through LAYOUT_OPTIONS.
# There they confine each repair to the ends under its margin (run 017).
set hold_repair_options {}

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
