Release 1.2
===========

The release run was a fresh clone of commit 26870b9 beside the lock, built
from an empty folder with ``make signoff SIGNOFF_FLAGS=--release``, in 37 min
with the project's checks. The final DEF is byte-identical to that of run 019,
so the figures of run 019 are this layout's.

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        45 of 45 items passed, 279 s
   PASS  drc          3 of 3 items passed, 1007 s
   PASS  faults       5 of 5 items passed, 133 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmi_engine: 31 passed; not applicable: frozen, antenna, levels

Frozen, antenna and levels had nothing to judge. The two rows of
``signoff/pending`` are the project's own keys, which sign-off lists and does
not judge. The five faults were planted and caught, the swapped reference
among them. The record compared 19 figures against the one that run 019
wrote. The full check lines are in ``runs/signoff_report.txt``.

Every project check passed but one: the floorplan check, the SLVT share
(9.7%), the scan shift through all nine chains, the four-state reset check,
the path report at SS and FF with no exception on the stall, broadcast and
bank paths, and the view check. ``make check_handoff`` passed its SDC part
(every reference register equal to sign-off's, every worst slack within 1 ps,
both modes at SS, TT and FF) and failed its Liberty part with the 224 figures
of run 018, so ``make signoff`` ended with exit 2. That miss stays listed in
``signoff/pending``, the README and the release notes.

DRC beyond the drawn windows
----------------------------

The deck runs on 68 of the die's 340 windows a run. On this layout (in the
main build, whose final DEF equals this run's) ``signoff run --only drc
--seed N``, each with its own ``--out``, ran for seeds 1 to 7 beside the
record run's own draw (lines trimmed):

.. code-block:: text

   .../pmi_rec12/signoff/pmi_engine: drc pass, 68 windows (68 not checked by an earlier run), 0 violations
   build/signoff/drc_seed1: drc pass, 68 windows (46 not checked by an earlier run), 0 violations
   build/signoff/drc_seed4: drc pass, 68 windows (12 not checked by an earlier run), 0 violations
   build/signoff/drc_seed7: drc pass, 68 windows (7 not checked by an earlier run), 0 violations
   206 distinct windows of 10 um checked over 8 runs, 0 violations in all

So "0 markers" holds for 206 of the 340 windows (61% of the die); the other
134 were not checked. Each draw also finds 30,900 to 33,300 markers in the 15
rules that stock blocks break too, which sign-off does not judge.

Release 1.1 still builds
------------------------

A fresh clone of commit 6c5bda8 (release 1.1) built its layout and views with
``make signoff_layout`` from an empty folder. Its final DEF, LEF, Liberty
views and both SDCs are byte-identical to those of release 1.1's own run
(run 016).

What was not run
----------------

The sign-off run on that 1.1 build was not repeated. ``make hold_compare``
was not run on the 1.2 layout. ``.ci/run`` passed with an empty ``HOME`` on a
fresh clone of commit 35f7681, which holds these records, in 7 min 24 s.
After the release run, ``read_checked`` moved into ``scripts/handoff_libs.tcl``
(8f0822c); ``make check_handoff`` and ``make check_handoff_sdc`` on the
release build gave the same lines afterwards, and the rebuilt SDCs equal the
committed ones.
