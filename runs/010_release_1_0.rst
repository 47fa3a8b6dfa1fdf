Release 1.0
===========

The release run started from a fresh clone of commit 73fbf58 in a new folder,
with ``build/`` linked to an empty folder, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8
   make check_handoff NUM_THREADS=8

The first rebuilt the block from the RTL to the ECO's GDS and the hand-off
views, ran the whole sign-off at the release bars and then the project's own
checks; the second collected the hand-off and timed it in fresh sessions. The
whole took 36 min 46 s of wall time: 32 min 5 s for ``make signoff`` (9.0 GB
peak memory) and 4 min 41 s for the hand-off. The check lines are in
``runs/signoff_report.txt``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 35 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmi_engine: 31 passed; not applicable: frozen, antenna, levels
   check_floorplan: PASS (0 failed)
   PASS SLVT 6514 of 70129 cells, 9.3% (at most 28%); LVT 63615, RVT 0
   SCAN PASS: 9 chains
   XCHECK PASS 39224 core cycles checked, 6 words
   path report: build/paths/single_cycle_SS.rpt, 0 failures
   path report: build/paths/single_cycle_FF.rpt, 0 failures
   PASS hand-off timing against sign-off: 0 gaps over 1.0 ps or unread figures

The verdict is SIGNOFF PASS with the release flag set in the run's report.
Nothing is pending. The three checks that had nothing to judge are ``frozen``
(no ECO against a frozen start is configured), ``antenna`` (ASAP7 has no
antenna rules) and ``levels`` (the block has no hardened partition). ``faults``
planted all four faults of the own checks: the turned macro, the SLVT
overshare and the crossed scan chains, which need a layout and are planted
only at a release, and the lost egress reset. ``record`` compared 19 figures
against run 009 and found each within 2%, and ``rebuilt`` found the six
committed views equal to the ones just built.

The layout equals run 007's: the final DEF is the same byte for byte, and so
is the unit picture made from it. The figures are therefore those of runs 007
and 009, and the path report's tables are the ones in run 007's record.

=====================================  ==========================================
Figure                                 Run 010
=====================================  ==========================================
setup, func                            +37.4 ps at SS, +199.7 at TT, +251.4 at FF
hold, func                             +10.6 ps at FF, +27.3 at SS
setup and hold, shift (10 ns)          +3.61 ns at SS, +10.6 ps at FF
clock                                  235 ps latency at SS, 57.6 ps skew,
                                       38.8 ps port skew, 43.3 ps slew at TT
report cycles                          56,984 at two lanes
cells                                  55,399 synthesized, 70,129 placed
                                       (and 5,047 taps)
utilization                            55.0% placed, 58.0% routed
SLVT share                             9.3%
static drop                            0.98% VDD, 0.86% VSS, at ``u_iter``
power, workload                        72.8 mW, 62.3 mW of it in the SRAMs
DRC, LVS, router                       0 markers, 7 of 7, 0 violations
coverage, mutants                      99.2% lines, 98.5% branches; 90% and 85%
worst ``PERF.TURN_MAX``                81 cycles over 96 reports
hand-off timing against sign-off       within 0.61 ps (func FF output hold)
=====================================  ==========================================

The worst paths (``make timing_excerpt RUN="run 010"``) are those of run 007:

.. code-block:: text

   func, SS, setup: the 5 worst of 15 reported paths
        37.4  core_clk  u_beam_fit.insert_power[3] -> u_beam_fit.u_select.place_above[0]
        42.2  core_clk  u_solver.b_im[1][2] -> u_solver.g_element[1].u_ii.partial[0][31]
   func, FF, hold: the 5 worst of 10 reported paths
        10.6  apb_clk   apb_pwdata[1] (input) -> u_regs.thresh[1]
        11.0  core_clk  u_solver.g_x[13].stored[1] -> u_solver.g_x[13].stored[46]
   shift, SS, setup
      3608.9  core_clk  core_rst_n (input) -> m_axis_tvalid (output)
   shift, FF, hold
        10.6  apb_clk   apb_pwdata[1] (input) -> u_regs.thresh[1]

The view check was not yet among the own checks of this commit, so it was run
by hand on the release build afterwards (``make check_views``, and with
``VIEWS_DIR=build/handoff`` on the views just built): both passed, with 370
ports, 265 north and 105 west pins, Liberty at SS and FF, and both clocks. It
is part of ``make own_checks`` from the next commit on.

The hand-off in ``build/handoff/`` holds the GDS, the LEF abstract, Liberty at
SS, TT and FF, the netlist and SPEF that sign-off timed, both hand-off SDCs,
the north pin file and the sequential libraries for timing the netlist. Timed
from those files alone, every worst slack agreed with sign-off within 0.61 ps.

Not covered by this run: antennas (no rules in the kit), a frozen-start ECO,
a second extraction corner (ASAP7 has one set of rules), and any SRAM figure
beyond an estimate (the SRAM views are typical only). The register file's
abstract is the corrected copy of run 003.
