Whole sign-off runs of the gate-wise chains
===========================================

Two whole runs of ``make signoff`` in the working build judged the layout of
run 013 (chains by clock gate and leaf, macro clocks one level below the root,
ECO margin 7 ps). Neither was a clean-checkout run. Both ended in SIGNOFF FAIL
on a check that follows from the change itself, and every other sign-off check
and every project check passed.

First run, commit 3c262fa
-------------------------

Sign-off failed on ``rebuilt`` (1 of 6), because the committed views were
still those of release 1.0. The 29 other checks passed, with setup +48.2 ps at
SS and hold +9.9 ps at FF. This run renewed ``runs/signoff.csv`` by
``--record``, which we did not keep, since the passing run should write it.
The views were rebuilt and committed (1c9618d).

The hold comparison of run 012 (``make hold_compare``) on this layout showed
the flow's extraction up to 10.6 ps optimistic against sign-off, over the 7 ps
margin, all of it on the D pins fed from input ports (8.7 ps at the median).
The cause is the port budgets' reference register. The SDC picks the register
nearest the mean clock arrival as it is read, and the ECO read the SDC before
extracting, so its reference came from arrivals without wires, while sign-off
reads its SPEF first. The input ports' hold then starts from a register about
9 ps away from sign-off's. The ECO now extracts before it reads the SDC, and
the clock tree stage estimates before its second read (7665e0b).

Note that this comparison ran beside a ``make check_handoff`` given
``NUM_THREADS=4``, whose stamps differ from the build's, so that target rebuilt
the whole layout at four threads in the same folder while the comparison read
it. The extraction row is the one that led to the fix, and the second run
below confirms its cause, but the comparison's stage rows of that run can mix
two layouts. Every later target ran at the build's eight threads.

Second run, commit 8c979d9
--------------------------

Sign-off passed 30 checks and failed ``record`` alone (17 of 19), since the
change moved two recorded figures beyond 2%:

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 9704.5, recorded as 10446 (within 209)
           fail wire_length_um: 4.8604e+05, recorded as 5.0137e+05 (within 1e+04)

Setup was +41.5 ps at SS and hold +9.7 ps at FF, and the project's checks all
passed. With the reference picked on extracted wires, the input ports' error
fell from 10.6 to 2.0 ps at worst. The extraction's worst difference is now
7.2 ps, on one macro address pin, with SI pins at 3.7 ps and other pins at
7.2 ps:

==============================  ======  ====  ===  =====  ===  ======
Extraction less sign-off, func  Count   p50   p99  p99.9  Max  Before
==============================  ======  ====  ===  =====  ===  ======
all                             22,507  0.6   3.0  4.1    7.2  10.6
SI                              11,265  0.4   1.4  2.2    3.7  9.9
D from an input port            238     0.3   1.8  2.0    2.0  10.6
macro address or control        99      1.1   5.7  7.0    7.2  3.4
output port                     110     -0.1  4.3  4.9    4.9  2.5
==============================  ======  ====  ===  =====  ===  ======

The last column is the first run's worst case. At 7 ps one endpoint would be
left short, so the ECO's margin became 8 ps in both modes (0cf85c6). SI pins
alone would need 4 ps. A margin of their own would save at most the 67 buffers
that the ECO put on SI pins at 7 ps, and a repair pass takes one margin, so
one margin serves both. With 8 ps the layout takes 1,520 hold buffers, 256 on
SI pins (1,478 and 226 at 7 ps).

Before the ECO's shift pass, on a routed layout of the first run's commit
(the rebuild at four threads), the paths under the margin were ones that the functional repair never sees: the ``apb_clk`` reset
synchronizers' removal checks, which act directly in shift (-18.7 ps before the
pass), the first SI of chains fed from ``scan_in``, and some D pins from input
ports under the shift budgets. The pass repaired all of them.

What was not checked
--------------------

Neither run started from an empty folder. The margin of 8 ps had its first
sign-off in the release run (run 015).
