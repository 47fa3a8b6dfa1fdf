Whole run with the hand-off views, recorded
===========================================

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on commit cf7025d, in the
main build folder, followed by ``make check_handoff``. This is the first whole
run with the committed hand-off views under ``[[rebuilt]]``, the fault of the
reset check and the path report among the own checks. The layout is run 007's:
the stages since then changed no database. The sign-off run took 25 min 32 s.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 8 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pmi_engine: 30 passed; not applicable: frozen, antenna, levels, record
   PASS SLVT 6514 of 70129 cells, 9.3% (at most 28%); LVT 63615, RVT 0
   SCAN PASS: 9 chains
   XCHECK PASS 39224 core cycles checked, 6 words
   path report: build/paths/single_cycle_SS.rpt, 0 failures
   path report: build/paths/single_cycle_FF.rpt, 0 failures
   PASS hand-off timing against sign-off: 0 gaps over 1.0 ps or unread figures

``runs/signoff.csv`` now holds this run's figures, ``die_aspect`` among them,
so that the release run's ``record`` check compares against it. The figures
equal run 007's. The three layout faults of the own checks are planted only at
a release, so this run shows the reset check's fault alone.

The hand-off, timed in fresh OpenSTA sessions from the hand-off netlist, SPEF
and SDC, one corner a session, agrees with sign-off within 0.61 ps on every
worst slack, in both modes and at every corner:

=====  ======  =====================  =====================
Mode   Corner  Setup, sign-off / own  Hold, sign-off / own
=====  ======  =====================  =====================
func   SS      37.440 / 37.440 ps     27.280 / 27.280 ps
func   TT      199.665 / 199.791 ps   17.383 / 17.445 ps
func   FF      251.439 / 251.918 ps   10.558 / 10.614 ps
shift  SS      3608.868 / 3608.868    27.280 / 27.280 ps
shift  TT      3713.831 / 3713.830    17.383 / 17.445 ps
shift  FF      3769.742 / 3769.742    10.558 / 10.614 ps
=====  ======  =====================  =====================

The small gaps come from the one reference register that the hand-off SDC
names for all corners, where sign-off picks the register nearest the mean at
each corner. ``scripts/compare_slack.py`` failed as it should on a copy of the
hand-off SDC with the ``hold_in`` budget raised from 444 to 446 ps (func TT
setup 1.874 ps apart), and ``scripts/check_views.py`` on a copy of the views
with two north pins swapped, a clock flag removed and a west pin moved (five
failures).
