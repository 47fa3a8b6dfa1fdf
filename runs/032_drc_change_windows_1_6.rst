DRC windows of both grades' macro clock gating changes
======================================================

Sign-off's DRC runs the kit's deck on 68 of the die's 340 windows of about
10 um a run, drawn by seed and weighted towards the windows with the most
wires. ``scripts/drc_windows.py --change`` lists the windows that hold a cell
or a net wire that differs between the released and the ECO's final DEF, and
checks that every one of them was drawn by some run. Each seeded draw is
``signoff run CONFIG --only drc --seed N -j 3`` with its own ``--out``, run
in the background at low priority beside the release runs.

1.125 GHz
---------

Run 028 had checked 71 of the 78 windows of the 1.125 GHz ECO's change with
its default draw and seeds 1 to 14. Seeds 15 to 20 added one more:

.. code-block:: text

   build/gating/signoff/drc_seed15: drc pass, 68 windows (2 not checked by an earlier run), 0 violations, 31702 markers in rules that stock blocks break
   build/gating/signoff/drc_seed18: drc pass, 68 windows (0 not checked by an earlier run), 0 violations, 32161 markers in rules that stock blocks break
   build/gating/signoff/drc_seed20: drc pass, 68 windows (1 not checked by an earlier run), 0 violations, 31230 markers in rules that stock blocks break
   233 distinct windows of 10 um checked over 21 runs, 0 violations in all
   change: 123 cells added or changed, 244 removed, 53 nets routed anew, in 78 windows
   FAIL change: 6 of 78 windows of the change checked by no run

The six left are windows 1,8, 4,15, 12,14, 14,6, 17,15 (the fill beside
``u_eig2``'s gate, 38 changed objects) and 18,15. In seeds 17 and 19 the
script found two window cuts on one place of the grid (``FAIL ...: 68 window
cuts fall on 67 places of the grid``); it reports that as a failure of the
draw and counts the draw's other windows.

1.2 GHz
-------

The 1.2 GHz ECO's change lies in 109 windows. The development run's default
draw (run 030) and seeds 1 to 13 gave:

.. code-block:: text

   build/1200/signoff/pmi_engine_1200_eco: drc pass, 68 windows (68 not checked by an earlier run), 0 violations, 31110 markers in rules that stock blocks break
   build/1200/gating/signoff/drc_seed1: drc pass, 68 windows (45 not checked by an earlier run), 0 violations, 31730 markers in rules that stock blocks break
   build/1200/gating/signoff/drc_seed9: drc pass, 68 windows (3 not checked by an earlier run), 0 violations, 31772 markers in rules that stock blocks break
   build/1200/gating/signoff/drc_seed13: drc pass, 68 windows (3 not checked by an earlier run), 0 violations, 31694 markers in rules that stock blocks break
   226 distinct windows of 10 um checked over 14 runs, 0 violations in all
   change: 177 cells added or changed, 265 removed, 50 nets routed anew, in 109 windows
   FAIL change: 7 of 109 windows of the change checked by no run

The seven left are windows 1,8, 4,8 (39 changed objects), 4,15, 10,5, 14,8,
17,15 (38) and 18,15.

No draw of either grade found a judged violation, so every window of the
changes that was checked is clean. What no draw reached stays open in
``signoff/pending`` (``drc_change_windows``) with its count. The weighted draw
seldom picks windows with few wires, and the last draws of each grade added
0 to 3 windows each, so more draws would add few.
