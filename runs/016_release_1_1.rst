Release 1.1
===========

The release run was a fresh clone of commit 6c5bda8 beside the lock, built
from an empty folder with ``make signoff SIGNOFF_FLAGS=--release`` and then
``make check_handoff``, in 36 min 13 s. The final DEF is byte-identical to
that of run 015, so the figures of run 015 are this layout's.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        45 of 45 items passed
   PASS  faults       4 of 4 items passed, 35 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmi_engine: 31 passed; not applicable: frozen, antenna, levels

Frozen, antenna and levels had nothing to judge, and nothing is pending. The
four faults were planted and caught, ``crossed_chains`` among them, so the
scan shift simulation still finds two swapped chains on the re-stitched
netlist. The record compared 19 figures against the one that run 015 wrote.
Every project check passed: the floorplan check, the SLVT share (10.2%), the
scan shift through all nine chains, the four-state reset check, the path
report at SS and FF with no exception on the stall, broadcast and bank paths,
and the view check. The full check lines are in ``runs/signoff_report.txt``.

``make check_handoff`` failed as in run 015, with the same four gaps of 1.3
to 1.5 ps at SS over its 1 ps bound (the hand-off SDCs' one reference register
for all corners). That miss stays listed in the README and the release notes.

What was not run
----------------

Nothing beyond ``make signoff`` and ``make check_handoff`` in this clone.
``.ci/run`` passed with an empty ``HOME`` on a fresh clone of commit 5bc604c,
which holds these records, in 7 min 44 s.
