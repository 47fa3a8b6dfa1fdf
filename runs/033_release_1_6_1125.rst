Release 1.6, the 1.125 GHz grade
================================

The release run of the 1.125 GHz grade was a fresh clone of commit 45f6b7a
beside the lock, with ``build/`` linked to an empty folder, running ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``. It built the released
layout and the macro clock gating ECO on it, the ECO's hand-off views, and
signed off both configurations, each followed by its own checks. It started
at 14:29 and ended at 16:48 (8,338 s), with ``make signoff`` exit 0.

A first start of the same command at 14:17, with the views capped at eight
sessions, was stopped in its views after 11 minutes, and its folder and
clone were removed. The run was started again in a new clone from an empty
folder with the views on every core, so that it would end sooner, and the
1.2 GHz views of run 030 were paused while its views ran.

The released layout's configuration:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  slack        45 of 45 items passed, 340 s
   PASS  drc          3 of 3 items passed, 1626 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 22 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmi_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and its own checks:

.. code-block:: text

   PASS utilization 55.0% of the core (target 54% +- 4), cells 9611 um2 at 39.7% of the free core, macros 8240 um2
   PASS 11266 of 11266 scan flops on the chains
   PASS SLVT 5872 of 60352 cells, 9.7% (at most 28%); LVT 54480, RVT 0
   SCAN PASS: 9 chains
   XCHECK PASS 39224 core cycles checked, 6 words
   path report: /work/rel16a/build/paths/single_cycle_SS.rpt, 0 failures
   path report: /work/rel16a/build/paths/single_cycle_FF.rpt, 0 failures

The ECO's configuration:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  frozen       6 of 6 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  drc          3 of 3 items passed, 1486 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       8 of 8 items passed, 510 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmi_engine_eco: 32 passed; not applicable: antenna, levels

and its own checks:

.. code-block:: text

   PASS SLVT 5883 of 60366 cells, 9.7% (at most 28%); LVT 54483, RVT 0
   SCAN PASS: 9 chains
   XCHECK PASS 39224 core cycles checked, 6 words
   path report: /work/rel16a/build/gating/paths/single_cycle_SS.rpt, 0 failures
   path report: /work/rel16a/build/gating/paths/single_cycle_FF.rpt, 0 failures
   PASS views in views: 370 ports, 265 north and 105 west pins, Liberty slow typ fast shift_slow shift_typ shift_fast, 6 SDCs, clocks apb_clk core_clk; 0 failed
   PASS hand-off timing against sign-off: 0 gaps over 1.0 ps or unread figures
   PASS pulse width against the netlist: 48 figures compared, 0 over 1.0 ps, largest gap 0.51 ps
   PASS Liberty port arcs against the netlist: 16986 figures compared, 0 over 1.0 ps or unread, 2445 optimistic by up to +0.16 ps
   GATE ENABLE CONE PASS
   clock arrivals: OPEN, 6 macro pin moves over 5 ps, listed in signoff/pending as macro_clock_arrival; largest moves SS -6.98 ps at u_cov_sb0.u_macro/clk, macro pins -6.98 ps; FF +8.53 ps at u_eig2.u_macro/clk, macro pins +8.53 ps
   macro pin timing: PASS, every macro pin keeps its bound in both modes
   make signoff exit 0

The released layout's final DEF has MD5 4dffa6af75d30a71f4da8ccd61eb607d and
the ECO's d4bfd4957c48cffed310673f4e174437, byte-identical to releases 1.4
and 1.5, and all 14 views built in the run equal the committed ones byte for
byte. The clock arrival comparison gives the figures of run 027, since the
layout is the same.

Commits after 45f6b7a change the hand-off SDC check (``make
check_handoff_sdc``, which the ``swapped_reference`` fault runs) to time in
OpenROAD, add the 1.2 GHz grade's views, records and open row, and change
documents. None of them changes a file that the 1.125 GHz layouts, views or
configurations are built from. The new hand-off SDC check passes on this
grade's ECO (run 031), but the run here used the earlier one.
