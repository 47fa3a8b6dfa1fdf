Release 1.3
===========

The release run was a fresh clone of commit d75210a beside the lock, built
from an empty folder with ``make signoff SIGNOFF_FLAGS=--release``, in 71 min
with the project's checks. ``make signoff`` ended with exit 0. The final DEF is byte-identical
to that of run 019, so the figures of run 019 are this layout's, and the
record of run 019 stands.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  slack        45 of 45 items passed, 268 s
   PASS  drc          3 of 3 items passed, 1025 s
   PASS  faults       6 of 6 items passed, 525 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmi_engine: 31 passed; not applicable: frozen, antenna, levels

Frozen, antenna and levels had nothing to judge. The two rows of
``signoff/pending`` are the project's own keys, which sign-off lists and does
not judge. The six faults were planted and caught, the moved arc among them.
The full check lines are in ``runs/signoff_report.txt``.

Every project check passed: the floorplan check, the SLVT share (9.7%), the
scan shift through all nine chains, the four-state reset check, the path
report at SS and FF with no exception on the stall, broadcast and bank paths,
the view check (six Liberty views, six SDCs), and both parts of ``make
check_handoff``: every reference register equal to sign-off's and every worst
slack within 1 ps, and 16,986 Liberty port figures, none over 1 ps, with the
same table as run 021 (5,813 optimistic by up to +0.62 ps, listed in
``signoff/pending``).

The 14 committed views equal the ones this run built. CI (``.ci/run`` with an
empty HOME) passed on a fresh clone of the same commit in 562 s. The release
1.2 commit 26870b9, built on a fresh clone to its final DEF and views, gave
the same DEF and the same twelve views byte for byte.
