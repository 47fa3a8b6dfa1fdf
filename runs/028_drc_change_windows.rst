DRC windows of the macro clock gating change
=============================================

Sign-off's DRC runs the kit's deck on 68 of the die's 340 windows of about
10 um a run, drawn by seed and weighted towards the windows with the most
wires. The ECO layout of run 027 (the same layout as release run 029, whose
final DEF is byte-identical) was checked by its default draw (the development
sign-off run of run 027) and by 14 seeded runs, ``signoff run
signoff/pmi_engine_eco.toml --only drc --seed N`` with N from 1 to 14, each
with its own ``--out``. Seeds 1 to 6 ran beside the release run, at two to
four cores each, and seeds 7 to 14 after it, one at a time.

``scripts/drc_windows.py`` places each run's window cuts on the grid and,
with ``--change``, finds the windows that hold a cell or a net wire that
differs between the released and the ECO's final DEF. The change covers 78
windows. Cells count there by their place, removed cells by their old place,
and rerouted nets by every point of their routes, so the fill that the ECO
placed again around its new cells counts too:

.. code-block:: text

   build/signoff/pmi_engine_eco: drc pass, 68 windows (68 not checked by an earlier run), 0 violations, 31852 markers in rules that stock blocks break
   build/gating/signoff/drc_seed1: drc pass, 68 windows (46 not checked by an earlier run), 0 violations, 31986 markers in rules that stock blocks break
   build/gating/signoff/drc_seed2: drc pass, 68 windows (29 not checked by an earlier run), 0 violations, 32304 markers in rules that stock blocks break
   build/gating/signoff/drc_seed3: drc pass, 68 windows (25 not checked by an earlier run), 0 violations, 32649 markers in rules that stock blocks break
   build/gating/signoff/drc_seed4: drc pass, 68 windows (12 not checked by an earlier run), 0 violations, 31496 markers in rules that stock blocks break
   build/gating/signoff/drc_seed5: drc pass, 68 windows (9 not checked by an earlier run), 0 violations, 31282 markers in rules that stock blocks break
   build/gating/signoff/drc_seed6: drc pass, 68 windows (10 not checked by an earlier run), 0 violations, 30944 markers in rules that stock blocks break
   build/gating/signoff/drc_seed7: drc pass, 68 windows (7 not checked by an earlier run), 0 violations, 33258 markers in rules that stock blocks break
   build/gating/signoff/drc_seed8: drc pass, 68 windows (5 not checked by an earlier run), 0 violations, 32435 markers in rules that stock blocks break
   build/gating/signoff/drc_seed9: drc pass, 68 windows (3 not checked by an earlier run), 0 violations, 31702 markers in rules that stock blocks break
   build/gating/signoff/drc_seed10: drc pass, 68 windows (3 not checked by an earlier run), 0 violations, 31420 markers in rules that stock blocks break
   build/gating/signoff/drc_seed11: drc pass, 68 windows (3 not checked by an earlier run), 0 violations, 31160 markers in rules that stock blocks break
   build/gating/signoff/drc_seed12: drc pass, 68 windows (1 not checked by an earlier run), 0 violations, 31784 markers in rules that stock blocks break
   build/gating/signoff/drc_seed13: drc pass, 68 windows (2 not checked by an earlier run), 0 violations, 31370 markers in rules that stock blocks break
   build/gating/signoff/drc_seed14: drc pass, 68 windows (2 not checked by an earlier run), 0 violations, 32530 markers in rules that stock blocks break
   225 distinct windows of 10 um checked over 15 runs, 0 violations in all
   change: 123 cells added or changed, 244 removed, 53 nets routed anew, in 78 windows
   FAIL change: 7 of 78 windows of the change checked by no run

No run found a judged violation, so the 71 windows of the change that were
checked are clean. Seven were drawn by none of the 15 runs. They are windows
with few wires, such as the fill beside ``u_eig2``'s gate (window 17,15),
which the weighted draw seldom picks. The seeded runs found
46, 29, 25, 12, 9, 10, 7, 5, 3, 3, 3, 1, 2, 2 windows new to the earlier runs, so more runs would
add few. The target stays open in ``signoff/pending``
(``drc_change_windows``).

Each window of the change by column and row of the grid (from the south-west
corner), the number of changed objects in it, and the runs that checked it
(``default`` is the default draw, ``seedN`` a seeded run):

======  =======  ===================================================================================================
Window  Objects  Checked by                                                                                         
======  =======  ===================================================================================================
1,8     1        no run
1,13    1        default, drc_seed3, drc_seed6, drc_seed8
2,8     29       drc_seed8, drc_seed12
2,10    1        default, drc_seed2, drc_seed6
3,8     7        drc_seed1, drc_seed4, drc_seed5, drc_seed9, drc_seed11, drc_seed12
3,10    1        drc_seed1, drc_seed2, drc_seed5, drc_seed8, drc_seed9, drc_seed12
3,13    1        drc_seed4, drc_seed12
4,8     39       drc_seed1, drc_seed2, drc_seed12
4,11    1        default, drc_seed5, drc_seed13
4,15    3        no run
4,16    1        default, drc_seed7, drc_seed9
5,8     18       drc_seed3, drc_seed13
5,9     2        default, drc_seed2, drc_seed3, drc_seed11
5,10    2        default, drc_seed1, drc_seed6, drc_seed7, drc_seed8, drc_seed12
5,11    3        drc_seed1, drc_seed2, drc_seed5, drc_seed10, drc_seed11, drc_seed13
5,13    4        drc_seed4, drc_seed5, drc_seed6, drc_seed9
5,15    54       default, drc_seed2, drc_seed9, drc_seed11, drc_seed14
5,16    1        drc_seed2, drc_seed4, drc_seed7, drc_seed8, drc_seed14
6,8     2        drc_seed2, drc_seed12, drc_seed14
6,9     1        drc_seed2, drc_seed11, drc_seed13, drc_seed14
6,10    1        drc_seed1, drc_seed3, drc_seed5, drc_seed8, drc_seed9, drc_seed11, drc_seed12
6,11    1        default, drc_seed5, drc_seed9, drc_seed10, drc_seed14
6,13    1        drc_seed7
6,14    1        default, drc_seed5, drc_seed6, drc_seed7, drc_seed9, drc_seed10
7,8     1        drc_seed3, drc_seed6, drc_seed7, drc_seed8, drc_seed9, drc_seed10
7,9     1        drc_seed5, drc_seed6, drc_seed7
7,11    2        drc_seed1, drc_seed3, drc_seed4, drc_seed6, drc_seed7, drc_seed9, drc_seed13
7,13    1        drc_seed4, drc_seed7, drc_seed10, drc_seed14
7,14    1        drc_seed1, drc_seed6, drc_seed9, drc_seed11, drc_seed12, drc_seed14
7,15    1        drc_seed3, drc_seed4, drc_seed5, drc_seed11, drc_seed12, drc_seed14
8,7     2        drc_seed1, drc_seed3, drc_seed7, drc_seed8, drc_seed10, drc_seed11, drc_seed12, drc_seed14
8,8     3        default, drc_seed1, drc_seed3, drc_seed4, drc_seed7, drc_seed12, drc_seed14
8,9     1        drc_seed1, drc_seed2, drc_seed7, drc_seed8, drc_seed10, drc_seed13
8,13    1        drc_seed3, drc_seed9
8,15    1        drc_seed1, drc_seed7, drc_seed11, drc_seed12, drc_seed13
9,5     39       default, drc_seed4, drc_seed9
9,6     3        drc_seed1, drc_seed2, drc_seed4, drc_seed6, drc_seed12, drc_seed14
9,7     7        default, drc_seed5, drc_seed6, drc_seed13
9,8     2        drc_seed3, drc_seed5, drc_seed6, drc_seed8, drc_seed10, drc_seed12, drc_seed14
9,9     1        drc_seed2, drc_seed4, drc_seed5, drc_seed7, drc_seed8, drc_seed13
9,13    1        drc_seed2, drc_seed3, drc_seed4, drc_seed5, drc_seed7, drc_seed8, drc_seed9, drc_seed10
10,8    1        default, drc_seed2, drc_seed3, drc_seed5, drc_seed7, drc_seed9
10,15   1        default, drc_seed3, drc_seed4, drc_seed7, drc_seed8
11,8    2        default, drc_seed1, drc_seed5, drc_seed6, drc_seed11, drc_seed13, drc_seed14
11,13   1        no run
11,14   1        drc_seed6
11,15   46       default, drc_seed6, drc_seed8, drc_seed9, drc_seed10, drc_seed12
12,7    1        drc_seed7, drc_seed10
12,8    3        default, drc_seed2, drc_seed5, drc_seed8, drc_seed11
12,14   1        no run
12,15   50       drc_seed1, drc_seed4, drc_seed9, drc_seed10
13,7    1        drc_seed2
13,8    4        drc_seed2, drc_seed14
13,9    2        drc_seed7, drc_seed10, drc_seed11, drc_seed12
13,15   2        drc_seed1, drc_seed10, drc_seed11
14,6    1        no run
14,8    4        drc_seed14
14,9    2        default, drc_seed1, drc_seed4, drc_seed6, drc_seed8, drc_seed10, drc_seed13, drc_seed14
14,15   40       drc_seed1, drc_seed8, drc_seed12, drc_seed13, drc_seed14
14,16   2        drc_seed3, drc_seed5, drc_seed7, drc_seed10
15,6    1        drc_seed8, drc_seed12, drc_seed13
15,7    1        default, drc_seed10, drc_seed12
15,8    27       default, drc_seed1, drc_seed8, drc_seed11
15,15   1        default, drc_seed3, drc_seed12, drc_seed14
15,16   2        drc_seed1, drc_seed4, drc_seed5, drc_seed6, drc_seed9, drc_seed11
16,5    1        drc_seed3, drc_seed9, drc_seed11, drc_seed13
16,6    2        drc_seed2, drc_seed3, drc_seed11, drc_seed12, drc_seed14
16,7    1        default, drc_seed4, drc_seed5, drc_seed6, drc_seed8, drc_seed10, drc_seed11, drc_seed14
16,8    4        default, drc_seed2, drc_seed3, drc_seed5, drc_seed7, drc_seed8, drc_seed13, drc_seed14
16,9    2        drc_seed1, drc_seed4, drc_seed6, drc_seed8, drc_seed9, drc_seed12, drc_seed13
16,16   2        default, drc_seed1, drc_seed8, drc_seed10, drc_seed14
17,8    49       drc_seed1, drc_seed2, drc_seed3, drc_seed4, drc_seed5, drc_seed8, drc_seed9, drc_seed11, drc_seed13
17,9    3        drc_seed1, drc_seed3, drc_seed4, drc_seed5, drc_seed8, drc_seed10, drc_seed11, drc_seed12
17,15   38       no run
17,16   1        drc_seed2, drc_seed7, drc_seed11, drc_seed13
18,8    3        drc_seed6
18,9    2        drc_seed1, drc_seed2, drc_seed3, drc_seed6, drc_seed11
18,15   1        no run
======  =======  ===================================================================================================
