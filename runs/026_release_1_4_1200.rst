Release 1.4, the 1.2 GHz grade
==============================

The release run of the 1.2 GHz grade was a fresh clone of commit 3ba6938
beside the lock, with ``build/`` linked to an empty folder, started with
``make signoff GRADE=1200 SIGNOFF_FLAGS=--release`` beside the 1.125 GHz
grade's (run 025). The lock rsync changed nothing. The layout took 2 minutes
and the views 79 minutes. Its final DEF equals the record run's (run 023,
sha256 78e5fdfc), and every committed view in ``views/1200/`` is
byte-identical to the one it built.

The first sign-off run was killed by the kernel for memory 206 s in, after
the ``equiv`` check, with both grades' sign-off runs going at once (``Out of
memory: Killed process ... (python3)``). ``make signoff GRADE=1200
SIGNOFF_FLAGS=--release HANDOFF_PORT_JOBS=6`` was then run again in the same
clone, after the other grade's sign-off had finished its timing. It rebuilt
nothing, ran the whole sign-off and the project's checks, and took 43
minutes. ``HANDOFF_PORT_JOBS`` only caps how many of ``make check_handoff``'s
sessions run at once.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  slack        45 of 45 items passed, 233 s
   PASS  sdc          21 of 21 items passed, 812 s
   PASS  gatesim      22 of 22 items passed, 1502 s
   PASS  faults       7 of 7 items passed, 535 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... period_ns=0.833 setup_slack_ns=0.032489 hold_slack_ns=0.0091 ...
   SIGNOFF PASS pmi_engine_1200: 31 passed; not applicable: frozen, antenna, levels

The faults are the 1.125 GHz grade's six with ``GRADE=1200``, and
``moved_width``. Every project check passed: the floorplan check, the SLVT
share (7,053 of 61,005 cells, 11.6%), ``SCAN PASS: 9 chains``, the
four-state reset check, the path report (0 failures at SS and FF), the view
check on ``views/1200/`` and both parts of ``make check_handoff``:

.. code-block:: text

   PASS hand-off timing against sign-off: 0 gaps over 1.0 ps or unread figures
   PASS pulse width against the netlist: 48 figures compared, 0 over 1.0 ps, largest gap 0.35 ps
   PASS Liberty port arcs against the netlist: 16986 figures compared, 0 over 1.0 ps or unread, 4307 optimistic by up to +0.14 ps
   make signoff exit 0

The figures are run 023's. The grade has no row of its own in
``signoff/pending``; the ``views_optimism`` row gives its optimistic figures
beside the other grade's.
