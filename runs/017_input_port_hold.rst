Hold buffers at the stream inputs
=================================

Release 1.1 carries 801 hold buffers on 177 register D pins fed from input
ports, 702 of them from the clock tree stage (``make added_cells``), and the
buffered pins keep 29.3 ps of hold slack at the median at sign-off (FF, both
modes). All of them are the beat registers of ``u_ingress``, which hang
behind one clock gate (``u_ingress.u_beat_gate``). We rebuilt release 1.1 at
eight threads (the same stage counts as run 015), traced the clock of those
registers stage by stage, and made three changes, each judged at the clock
tree and global route stages and then by a whole layout and sign-off's
``corners,parasitics,slack,clocks,electrical``. The sign-off runs are named by
their out folder (``build/signoff/ports_N``).

The median here is taken over the D pins whose chain of hold buffers starts
at an input buffer and holds one buffer or more, with sign-off's hold slack
from ``timing/MODE/FF/sta.tsv``. Run 015 gave 27.6 ps for the same layout by
a count that we could not repeat exactly.

Where the lateness comes from
-----------------------------

The budgets start an input's hold path at the reference register's early
clock and end it at the capturing register's late clock. On the clock tree
stage's estimate the beat registers come out late, ``beat_data[0]`` with its
late edge 24 ps after the mean at FF, but sign-off on the routed layout sees
the same: 168.0 ps against a mean of 144.0, and the midway arrivals of the
192 beat registers lie +11.3 ps from the mean on the estimate and +11.7 ps at
sign-off. So the skew is real, and the estimate does not overstate it (on
the pins whose buffers did not change later, sign-off reads 2.0 ps more
slack than the estimate at the median).

Probing ``flow/cts.tcl`` step by step showed where it comes from:

.. code-block:: text

   probe2 after_cts    fast mean 149.5 port regs min +2.7 median +5.3 max +8.6
   probe2 after_macros fast mean 152.3 port regs min +8.7 median +11.3 max +14.6
   probe2 after_sdc    fast mean 152.3 port regs min +8.7 median +11.3 max +14.6

The tree leaves them 5 ps late, and hanging the SRAM clock buffers on the
tree adds 6 ps at FF and 12 ps at SS. Three macro buffers and about 200 um of
wire (``u_cov_sb0``, ``u_cov_wb0``, ``u_est_buf``) land on
``clknet_leaf_0_core_clk``, the level-two net above the ingress gate, which
the tree had balanced without them. The setup repair, the scan reorder and
the second SDC read move neither the mean nor the reference.

Two repair passes then padded pins that already met their margin. Whenever
some end misses, the layout tool's hold repair also pads the ends that meet
the margin narrowly. The ECO's shift pass runs for two reset removal checks
(-22.1 ps) and put a buffer on 94 beat register pins that had 16 to 21 ps in
that session. Once the tree had changed, the global route pass did the same
and added 65 buffers on those pins.

Changes
-------

1. The SRAM feed buffers (ce15a4f). Each feed net's driver gets a twin on
   the same input net and at the same place, and the twin drives the macro
   buffers alone. The beat registers move from +11.3 to +5.4 ps of the mean
   at FF (+20.1 to +8.3 at SS), and the macros come 2 to 8 ps earlier.
2. Hold repair only where the margin is missed (6642a41, 1707254).
   An option of the layout tool's own, kept in ``tools/`` and passed to the
   three hold repairs through ``hold_repair_options`` in
   ``flow/settings.tcl``, confines each repair to the ends under its margin
   (``tools/README.rst``). The ECO's shift pass then adds 7 hold buffers
   instead of 260, and the global route pass 30 instead of 205.
3. The stream inputs padded in the ECO alone (506ef07).
   The clock tree and global route passes hold the stream input nets
   (odb's ``setDoNotTouch``) through their hold repair, so the ECO
   pads those pins once on its extraction at 8 ps.

The hold margins, the budgets and the SDC are unchanged. Commit 1707254
gives the final DEF of ``ports_2`` byte for byte in a second build.

Results
-------

``ports_0`` is release 1.1 (commit 349778f), ``ports_2`` has changes 1 and 2 (1707254),
and ``ports_3`` has all three (506ef07). Stage medians are each stage's own estimate
with the reference picked on it, over the 192 beat register pins.

=================================================  =============  =============  =============
Figure                                             ports_0        ports_2        ports_3
=================================================  =============  =============  =============
Beat registers against the mean, tree stage, FF    +11.3 (+20.1)  +5.4 (+8.3)    +5.4 (+8.3)
(SS), ps
Same at sign-off                                   +11.7 (+19.8)  +6.3 (+9.6)    +5.6 (+8.1)
D from an input port, added at the clock tree      702            624            0
Added at global route                              3              0              0
Added in the ECO's shift pass                      96             2              541
D from an input port, all (pins)                   801 (177)      626 (156)      541 (168)
With the buffers ahead of the input buffers        895            740            613
Median hold slack of those pins, tree stage (ps)   18.2           17.6           not padded
Median at global route (ps)                        17.0           14.5           not padded
Median at sign-off, func and shift at FF (ps)      29.3           17.3           14.5
Hold buffers, all (SI pins)                        1,520 (256)    895 (119)      765 (115)
Setup WNS, func at SS (ps)                         +41.5          +36.2          +32.1
Hold WNS, func and shift at FF (ps)                +10.0, +10.0   +8.5, +8.5     +7.4, +7.4
Clock skew, core_clk at SS (ps)                    57.4           46.3           45.7
Port skew (ps)                                     35.9           24.5           23.5
Clock pin slew at TT (ps)                          45.4           45.2           45.2
Placed cells, taps left out                        61,110         60,482         60,352
Cells and macros over the core                     55.7%          55.6%          55.5%
=================================================  =============  =============  =============

Sign-off passed every item it ran in all three runs (``clocks`` 16 of 16,
``slack`` 45 of 45). With all three changes the buffered pins meet the
median of 15 ps, and the count misses 539 by three:

.. code-block:: text

   func: 973 D pins from input ports, 960 timed, 168 buffered, 541 hold buffers;
     median hold slack buffered 14.5 ps, all 152.1 ps, worst 10.0 ps

What limits it
--------------

After change 1 the tree itself still clocks the beat registers about 5 ps
after the mean at FF (8 ps at SS). Neither ``-no_timing`` (latency up 55 ps,
setup -88.6 ps before repair), ``-max_skew 20`` (+6.8 ps), ``repair_clock_tree``
(every round undone) nor larger leaf buffers under the gate (+8.0 ps) brought
them to the mean. At the ECO's 8 ps margin and a buffer step of about
14 ps, every picosecond earlier saves about 12 buffers, so about 5 ps more
would bring the count under 539.

Setup lost 5 ps with changes 1 and 2 and 9 ps with all three. The worst paths
are in the solver and the beam fit (``u_solver.w_re[1][2]`` to
``u_solver.g_square[1].u_re.partial[0][29]`` in ``ports_3``), not on the
ports. The global route stage ended at +33.3 ps in release 1.1 and at
+19.5 and +16.4 ps here, so release 1.1 closed well above the 5 ps margin,
and these layouts closer to it. We did not try a higher setup margin.

What was not checked
--------------------

Only the timing, clock and electrical checks of sign-off ran. The whole
sign-off, the project's own checks, the hand-off timing, the hold comparison
and a clean-checkout build were not run on any of the new layouts. The ECO of
``ports_3`` adds 618 cells and reroutes 813 nets with 0 router markers. DRC,
LVS and the drop on that layout are unchecked.
