Runs
====

Every run that decided something, newest last. Slack is in ps at the slow
corner (setup) and the fast corner (hold), with 5% derates, 27 ps setup and
8 ps hold uncertainty. Runs before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - 001_first_synthesis
     - 8838d2a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,417 (Liberty, LANES 2)
   * - 002_placement_outline, plan's outline
     - 8838d2a
     - detailed placement
     - -23.3
     - -48
     - not recorded
     - not run
     - not run
     - core 28,830
   * - 002_placement_outline, measured outline
     - 39bd5fe
     - detailed placement
     - +14.8
     - 0
     - -3.7
     - not run
     - not run
     - 17,843 placed, core 32,490
   * - 003_clock_tree_and_route
     - 0a1326a
     - ECO on the routed database
     - +24.2
     - 0
     - +11.2
     - 0
     - 0 router markers
     - 18,806 (58%)
   * - 004_first_signoff
     - 0a1326a
     - whole sign-off (FAIL: structure, crossings, drop)
     - +30.4
     - 0
     - +10.6
     - 0
     - 0
     - 18,683 (58.0%)
   * - 005_power_grid
     - 2ee1751
     - sign-off timing, power and drop
     - +37.4
     - 0
     - +10.6
     - 0
     - 0 router violations
     - 18,706 (58.1%)
   * - 006_signoff_pass
     - 2ee1751
     - whole sign-off (PASS) and own checks
     - +37.4
     - 0
     - +10.6
     - 0
     - 0
     - 18,706 (58.1%)
   * - 007_reproduce_pass
     - 1dc128c
     - whole sign-off from an empty folder (FAIL: record, new figure only)
     - +37.4
     - 0
     - +10.6
     - 0
     - 0
     - 18,686 (58.0%)
   * - 008_south_row_two_lanes, two rows
     - 73be6ac
     - detailed placement
     - +5.3, -4.5
     - 0, -11
     - -10.5, -9.6 (before repair)
     - not run
     - not run
     - core 32,471
   * - 009_record_with_views
     - cf7025d
     - whole sign-off (PASS) with the views, recorded; hand-off timing
     - +37.4
     - 0
     - +10.6
     - 0
     - 0
     - 18,686 (58.0%)
   * - 010_release_1_0
     - 73fbf58
     - release run from a fresh clone (PASS at the release bars); hand-off timing
     - +37.4
     - 0
     - +10.6
     - 0
     - 0
     - 18,686 (58.0%)
   * - 011_macro_and_port_hold, macro clocks one level below the root
     - 38a7234
     - global route, against a baseline from the release placement
     - +24.1 (+31.0 before)
     - 0
     - +10.0
     - 0
     - not run
     - 18,547 (18,704 before)
   * - 012_hold_margin
     - 141bcad
     - hold at FF of the release layout under each of the flow's estimates and sign-off's
     - n/a
     - n/a
     - +10.6
     - not run
     - not run
     - 18,686 (58.0%)
   * - 013_scan_chains_by_gate, four steps
     - 52bd00f, 3c262fa
     - ECO (flow's own figures)
     - +38.4 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 18,256 (grt, step 1)
   * - 014_signoff_gate_chains, first run (views not renewed)
     - 3c262fa
     - whole sign-off (FAIL, rebuilt)
     - +48.2
     - 0
     - +9.9
     - 0
     - 0
     - 17,971
   * - 014_signoff_gate_chains, second run (record not renewed)
     - 8c979d9
     - whole sign-off (FAIL, record)
     - +41.5
     - 0
     - +9.7
     - 0
     - 0
     - 17,944 (55.7%)
   * - 015_record_gate_chains, record run from a fresh clone
     - 0cf85c6
     - whole sign-off (PASS), record written; hand-off timing (1.5 ps, a miss)
     - +41.5
     - 0
     - +10.0
     - 0
     - 0
     - 17,947 (55.7%)
   * - 016_release_1_1
     - 6c5bda8
     - release run from a fresh clone (PASS at the release bars); hand-off timing (1.5 ps, a miss)
     - +41.5
     - 0
     - +10.0
     - 0
     - 0
     - 17,947 (55.7%)
   * - 017_input_port_hold, feed twins and hold repair at the margin (ports_2)
     - 1707254
     - sign-off timing, clocks and electrical (all passed)
     - +36.2
     - 0
     - +8.5
     - 0
     - 0 router markers
     - 55.6% (cell count)
   * - 017_input_port_hold, stream inputs padded in the ECO (ports_3)
     - 506ef07
     - sign-off timing, clocks and electrical (all passed)
     - +32.1
     - 0
     - +7.4
     - 0
     - 0 router markers
     - 55.5% (cell count)
   * - 018_handoff_views, SDCs by corner and the port-arc check on release 1.1
     - e26b930
     - whole sign-off of release 1.1 (PASS); hand-off timing against
       sign-off within 1 ps, Liberty port arcs 223 of 5,660 over 1 ps
     - +41.5
     - 0
     - +10.0
     - 0
     - 0
     - 17,947 (55.7%)
   * - 019_record_1_2, record run from a fresh clone
     - ae9fb75
     - whole sign-off (FAIL, faults: the new fault's clean copy), record
       written; hand-off SDCs within 1 ps, Liberty port arcs 224 over 1 ps
     - +32.1
     - 0
     - +7.4
     - 0
     - 0
     - 17,885 (55.5%)
   * - 020_release_1_2
     - 26870b9
     - release run from a fresh clone (PASS at the release bars); Liberty
       port arcs 224 over 1 ps, a listed miss
     - +32.1
     - 0
     - +7.4
     - 0
     - 0
     - 17,885 (55.5%)
   * - 021_liberty_from_netlist, Liberty views from OpenSTA on the 1.2 layout
     - d75210a
     - hand-off views and ``make check_handoff`` (PASS): Liberty port arcs
       16,986 figures, 0 over 1 ps, 5,813 optimistic up to +0.62 ps
     - +32.1
     - 0
     - +7.4
     - 0
     - 0
     - 17,885 (55.5%)
   * - 022_release_1_3
     - d75210a
     - release run from a fresh clone (PASS at the release bars, faults 6 of
       6); every project check passed, ``make signoff`` exit 0
     - +32.1
     - 0
     - +7.4
     - 0
     - 0
     - 17,885 (55.5%)
   * - 023_grade_1200, the 1.2 GHz grade at 833 ps
     - 3042216
     - sign-off with ``--record`` (FAIL on rebuilt and faults, which need the
       grade's views, then uncommitted); record written
     - +32.5
     - 0
     - +9.1
     - 0
     - 0
     - 17,955 (55.7%)
   * - 024_views_width_indices, pulse width and denser indices in the views
     - e3f4296
     - hand-off views of both grades, ``make check_views`` and ``make
       check_handoff`` (PASS at both): 0 of 16,986 port figures over 1 ps,
       2,508 optimistic up to +0.54 ps (1.125 GHz) and 4,307 up to +0.14 ps
       (1.2 GHz); pulse width 48 figures, 0 over 1 ps
     - +32.1 / +32.5
     - 0
     - +7.4 / +9.1
     - 0
     - 0
     - as runs 019 and 023
   * - 025_release_1_4, the 1.125 GHz grade
     - 3ba6938
     - release run from a fresh clone (PASS at the release bars, faults 6 of
       6, record 19 of 19); every project check passed, ``make signoff``
       exit 0; its sign-off was run a second time in the same clone after
       the first was stopped
     - +32.1
     - 0
     - +7.4
     - 0
     - 0
     - 17,885 (55.5%)
   * - 026_release_1_4_1200, the 1.2 GHz grade
     - 3ba6938
     - release run from a fresh clone (PASS at the release bars, faults 7 of
       7, record 19 of 19); every project check passed, ``make signoff``
       exit 0; its sign-off was run a second time in the same clone after
       the kernel killed the first for memory
     - +32.5
     - 0
     - +9.1
     - 0
     - 0
     - 17,955 (55.7%)
   * - 027_macro_clock_gating, 11 macro clock gates as an ECO on run 019's
       layout
     - efcbb3a, bc7c015
     - sign-off of the ECO with ``--record`` (PARTIAL, 29 passed; rebuilt 14
       of 14 and faults 5 of 5 run apart); path report 0 failures; clock
       arrivals open, six macro pins over 5 ps
     - +32.1
     - 0
     - +7.4
     - 0
     - 0
     - 17,890 (55.5%)
   * - 028_drc_change_windows, the ECO layout's DRC windows
     - 04def26
     - DRC of the default draw and 14 seeded draws; 71 of the change's 78
       windows checked, none with a judged violation
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 17,890 (55.5%)
   * - 029_release_1_5, the released layout and the macro clock gating ECO
     - ea6ce56
     - release run from a fresh clone (PASS at the release bars for both
       configurations: 30 checks, faults 4 of 4, and 32 checks, faults 8 of
       8, rebuilt 14 of 14, record 19 of 19 each); every own check passed,
       the clock arrival comparison open as a listed miss; ``make signoff``
       exit 0
     - +32.1
     - 0
     - +7.4
     - 0
     - 0
     - 17,890 (55.5%)
   * - 030_macro_clock_gating_1200, 11 macro clock gates as an ECO on run
       023's layout
     - a4b08dd
     - four trial layouts on sign-off's parasitics; sign-off of the ECO with
       ``--record`` (PARTIAL, 29 passed, goals 11 of 11); path report 0
       failures; macro pin timing passed; clock arrivals open, two macro
       pins over 5 ps
     - +32.5
     - 0
     - +9.1
     - 0
     - 0
     - 17,960 (55.8%)
   * - 031_views_driver_slews, both grades' views with the scan inputs at
       their drivers' slews
     - 9e50fdd, b51d1e6, 2215b08
     - views of both ECO layouts rebuilt and checked (0 of 16,986 port
       figures over 1 ps at either grade; 2,445 optimistic up to +0.16 ps and
       4,334 up to +0.14 ps); the hand-off SDC check moved to OpenROAD
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 032_drc_change_windows_1_6, DRC windows of both ECOs' changes
     - 45f6b7a, 2215b08
     - seeded DRC draws of both ECO layouts: 72 of the 1.125 GHz change's 78
       windows checked over 21 draws, 102 of the 1.2 GHz change's 109 over
       14, none with a judged violation
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - 033_release_1_6_1125, the 1.125 GHz grade's released layout and ECO
     - 45f6b7a
     - release run from a fresh clone (PASS at the release bars for both
       configurations: 30 checks, faults 4 of 4, and 32 checks, faults 8 of
       8, rebuilt 14 of 14, record 19 of 19 each); every own check passed,
       the clock arrival comparison open as a listed miss; ``make signoff``
       exit 0
     - +32.1
     - 0
     - +7.4
     - 0
     - 0
     - 17,890 (55.5%)
   * - 034_release_1_6_1200, the 1.2 GHz grade's released layout and ECO
     - 2215b08
     - release run from a fresh clone (PASS at the release bars for both
       configurations: 30 checks, faults 4 of 4, and 32 checks, faults 8 of
       8, rebuilt 14 of 14, record 19 of 19 each); every own check passed,
       the clock arrival comparison open as a listed miss; ``make signoff``
       exit 0; overlapped run 033 by 27 minutes
     - +32.5
     - 0
     - +9.1
     - 0
     - 0
     - 17,960 (55.8%)
   * - 035_spare_cells, spare cells on both grades' gating layouts, 1.125 GHz
     - e0cdeab, 585a6e5
     - spare layout routed with no marker; SIGNOFF PASS in development (31
       checks, faults 3 of 3, rebuilt 14 of 14, record rows written); every
       own check passed, the clock arrival comparison after the spares were
       accounted for; stall class 1.1 ps under the gating layout's (open)
     - +32.1
     - 0
     - +7.4
     - 0
     - 0
     - 18,010 (55.9%)
   * - 035_spare_cells, 1.2 GHz
     - e0cdeab, 585a6e5
     - spare layout routed with no marker; SIGNOFF FAIL in development on
       ``rebuilt`` alone (the run compared the views of 1.6), which passed 14
       of 14 in a run of its own; every own check passed
     - +32.5
     - 0
     - +9.1
     - 0
     - 0
     - 18,080 (56.1%)
   * - 036_drc_change_windows_1_7, DRC windows of both grades' spare changes
     - e0cdeab
     - seeded DRC draws of both spare layouts: 147 of the 1.125 GHz change's
       159 windows checked over 19 draws, 153 of the 1.2 GHz change's 165
       over 14, none with a judged violation
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - 037_register_interface_fix, 1.125 GHz
     - 36d2a14, 09452b4
     - base, gating and spare layouts of the locked RTL with the register
       interface fix; the spare layout SIGNOFF PASS in development and its
       own checks passed; the base and gating layouts SIGNOFF PASS with
       their own checks (macro clock arrivals open, up to 8.6 ps); spare
       layout's figures
     - +39.6
     - 0
     - +7.6
     - 0
     - 0
     - 18,053 (55.6%)
   * - 037_register_interface_fix, 1.2 GHz
     - 36d2a14, 09452b4
     - the same layouts, the base with a port buffer put back on
       ``core_rst_n``; all three layouts SIGNOFF PASS in development with
       their own checks (macro clock arrivals open, up to 6.8 ps); spare
       layout's figures
     - +39.3
     - 0
     - +8.6
     - 0
     - 0
     - 18,170 (56.0%)
