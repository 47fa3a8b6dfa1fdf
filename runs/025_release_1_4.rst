Release 1.4, the 1.125 GHz grade
================================

The release run of the 1.125 GHz grade was a fresh clone of commit 3ba6938
beside the lock, with ``build/`` linked to an empty folder, started with
``make signoff SIGNOFF_FLAGS=--release`` at the same time as the 1.2 GHz
grade's (run 026). The lock rsync changed nothing. The layout took 2 minutes
and the views 79 minutes, side by side with the other grade's. Its final DEF
is byte-identical to run 019's (md5 4dffa6af), and every committed view is
byte-identical to the one it built.

The first sign-off run did not finish. The kernel ran out of memory with both
grades' sign-off runs going at once and killed the other grade's. The
command that then stopped that grade's ``make`` was sent to a process group
that held this run too, which ended 416 s into its sign-off run, after the
``electrical`` check. ``make signoff SIGNOFF_FLAGS=--release`` was
then run again in the same clone, alone. It rebuilt nothing (every stage's
stamp matched), ran the whole sign-off and the project's checks, and took
44 minutes:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  slack        45 of 45 items passed, 275 s
   PASS  sdc          21 of 21 items passed, 762 s
   PASS  gatesim      22 of 22 items passed, 1626 s
   PASS  faults       6 of 6 items passed, 515 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmi_engine: 31 passed; not applicable: frozen, antenna, levels

Every project check passed: the floorplan check, the SLVT share (5,872 of
60,352 cells, 9.7%), ``SCAN PASS: 9 chains``, the four-state reset check,
the path report (0 failures at SS and FF), the view check and both parts of
``make check_handoff``:

.. code-block:: text

   PASS hand-off timing against sign-off: 0 gaps over 1.0 ps or unread figures
   PASS pulse width against the netlist: 48 figures compared, 0 over 1.0 ps, largest gap 0.51 ps
   PASS Liberty port arcs against the netlist: 16986 figures compared, 0 over 1.0 ps or unread, 2508 optimistic by up to +0.54 ps
   make signoff exit 0

The figures are run 019's, and the port-arc table by mode, corner and point
is run 024's, figure for figure. The optimistic figures stay in
``signoff/pending`` (``views_optimism``), with the stream inputs' 541 hold
buffers (``added_cells``), as own rows that the release bars do not read.
