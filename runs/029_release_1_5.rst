Release 1.5, the macro clock gating release run
================================================

The release run was a fresh clone of commit ea6ce56 beside the lock, with
``build/`` linked to an empty folder, started with ``make signoff
SIGNOFF_FLAGS=--release`` at 09:39 and ended at 11:42 with exit 0. The lock
rsync changed nothing. It built the released 1.125 GHz layout from the locked
RTL, the patched RTL's synthesis, the macro clock gating ECO and its views,
then signed off both configurations at the release bars and ran the own
checks of both layouts, one after the other. Beside it ran the DRC runs of
run 028 until 10:30 and CI (``.ci/run`` on a fresh clone of ea6ce56 with an
empty HOME, which passed in 13 minutes).

An earlier release run, from commit 62f30af, was stopped in its views. The
ECO's ``make check_handoff`` had failed in development because the hand-off
collection took the ECO's frozen start, a DEF of the same name, for the
signed-off layout. Commit ea6ce56 matches the path first, and the run was
started again from an empty folder.

The released layout's final DEF is byte-identical to run 019's (MD5 beginning
4dffa6af), and the ECO's to run 027's (MD5 beginning d4bfd495). Every one of
the 14 committed views equals the one this run built, byte for byte.

The released layout's configuration:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 29 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmi_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO's configuration:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 109 s
   PASS  slack        45 of 45 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  frozen       6 of 6 items passed, 311 s
   PASS  drc          3 of 3 items passed, 1011 s
   PASS  power        4 of 4 items passed, 1011 s
   PASS  gatesim      22 of 22 items passed, 1482 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       8 of 8 items passed, 577 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmi_engine_eco: 32 passed; not applicable: antenna, levels

Its faults were all eight, the three planted only at a release among them:

.. code-block:: text

   moved_start_cell: caught by frozen:placement: 1 changes: _097315_ (was 36.342 82.08 R0, is 36.45 82.08 R0)
   macro_gate_write_enable: caught by bench:run/test=workload: BENCH FAIL 6 errors
   slvt_overshare, crossed_chains, egress_lost_reset, swapped_reference, moved_arc, moved_width: each command failed as it should

The own checks of both layouts:

.. code-block:: text

   check_floorplan: PASS (0 failed)
   PASS SLVT 5872 of 60352 cells, 9.7% (at most 28%); LVT 54480, RVT 0
   SCAN PASS: 9 chains
   XCHECK PASS 39224 core cycles checked, 6 words
   path report: /work/rel15/build/paths/single_cycle_SS.rpt, 0 failures
   path report: /work/rel15/build/paths/single_cycle_FF.rpt, 0 failures

   PASS SLVT 5883 of 60366 cells, 9.7% (at most 28%); LVT 54483, RVT 0
   SCAN PASS: 9 chains
   XCHECK PASS 39224 core cycles checked, 6 words
   macro clock gates: 11
   stall endpoints: 272 written to /work/rel15/build/gating/paths/stall_endpoints_SS.txt
   path report: /work/rel15/build/gating/paths/single_cycle_SS.rpt, 0 failures
   path report: /work/rel15/build/gating/paths/single_cycle_FF.rpt, 0 failures
   PASS views in views: 370 ports, 265 north and 105 west pins, Liberty slow typ fast shift_slow shift_typ shift_fast, 6 SDCs, clocks apb_clk core_clk; 0 failed
   PASS hand-off timing against sign-off: 0 gaps over 1.0 ps or unread figures
   PASS pulse width against the netlist: 48 figures compared, 0 over 1.0 ps, largest gap 0.51 ps
   PASS Liberty port arcs against the netlist: 16986 figures compared, 0 over 1.0 ps or unread, 2500 optimistic by up to +0.54 ps
   GATE ENABLE CONE PASS
   clock arrivals: OPEN, 6 macro pin moves over 5 ps, listed in signoff/pending as macro_clock_arrival
   make signoff exit 0

Every figure of the ECO's report equals run 027's but the simulator's run time. The clock arrival comparison is open, as in
run 027, with the six macro pin moves of ``macro_clock_arrival``; the views'
optimistic figures (``views_optimism``), the DRC windows of the change
(``drc_change_windows``) and the stream inputs' hold buffers
(``added_cells``) stay in ``signoff/pending`` as own rows, which the release
bars do not read.

The 1.2 GHz grade was not run again. Nothing that it reads changed (run
027), and its release run is run 026.
