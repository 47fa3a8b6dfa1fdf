The 1.2 GHz grade: first layout and record
==========================================

The 1.2 GHz grade is the same block with ``core_clk`` at 833 ps and the
stream budgets at their share of that cycle. Its constraints are the
functional SDC's grade table (``PMI_GRADE=1200``), and its build is
``make GRADE=1200`` in ``build/1200/``. The RTL (1d6ed9c), floorplan, pins,
macros, chains, clock gating and every flow setting are those of the
1.125 GHz grade. Synthesis reads the grade's SDC, so it maps for 833 ps; no
other step changed.

The main build (commits 3042216 and d104116) ran synthesis to the ECO in
about 5 minutes and then sign-off's timing group, and later the whole run with
``--record``. Before any layout, the same constraints with the grade unset
gave the 1.125 GHz grade's synthesized netlist byte for byte, and its
rebuilt final DEF equals run 019's (md5 4dffa6af).

.. code-block:: text

   synthesis: FLOW-040 56067 cells, 11272 of them registers; the clock of 833 ps is met with 11 ps to spare
   cells 56067, SLVT 7328 (13.1%, limit 28%)
   placement:   worst slack max -44.96
   clock tree:  worst slack max 27.50   min -42.50
   global route: worst slack max 24.13  min -40.58
   ECO func:    worst slack max 27.13   min 9.11, routing markers: 0
   PASS  slack        45 of 45 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=0.833 setup_slack_ns=0.032489 hold_slack_ns=0.0091

The whole run with ``--record`` passed every check but two, which could not
pass before the grade's views were built and committed:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/1200/pmi_engine.lef
   ERROR faults       2 of 3 items passed, 282 s
           error moved_arc: the command fails without the fault: ... cannot read file .../build/1200/handoff/pmi_engine_slow.lib
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pmi_engine_1200 (not signed off): 28 passed; failed: rebuilt, faults

The record was committed from this layout. The views came in run 024, and
the release run (run 026) rebuilds the layout from a clean checkout and
compares with this record.

Closure
-------

Nothing missed at 833 ps, so there was no path to mend. At 889 ps the
1.125 GHz grade's netlist had been mapped for 889 ps, and its solver squares
had an internal minimum period of 856.9 ps. Mapped for 833 ps, synthesis
chose faster adders and more SLVT (13.1% of cells against 8.6%), and the
layout came out with about the same slack as the 1.125 GHz grade at its own
clock. The three starting points that the release named all moved the right
way:

==================================================  ===============  ===============
Path (SS, func)                                     1.125 GHz        1.2 GHz
==================================================  ===============  ===============
Worst setup                                         +32.1 ps         +32.5 ps
Solver squares and products                         +32.1 ps         +35.0 ps
Beam fit product (``u_beam_fit.u_product.low2``)    above +32.1 ps   +32.5 ps
Covariance banks to the lanes                       +78.7 ps         +64.6 ps
``hold_in`` to the egress output clock gate         +34.1 ps         +59.3 ps
Stall to the clock gates and macros                 +156.5 ps        +156.8 ps
``u_iter`` to the broadcast registers               +436.0 ps        +357.9 ps
==================================================  ===============  ===============

The worst setup path is now the beam fit's product
(``u_beam_fit.operand_b2[2]`` to ``u_beam_fit.u_product.low2[20]``), with the
solver's partial products 2.5 ps behind. ``make path_report GRADE=1200``
gives every stall, broadcast, bank and ``hold_in`` pair as a single-cycle
``core_clk`` check with no exception, at SS and FF (780, 816, 1,040 and 6
pairs).

Against the 1.125 GHz grade
---------------------------

The 1.125 GHz figures are run 019's, which the main build reproduces. Hold
buffers come from ``make added_cells``, the stream input medians from
``scripts/port_hold_slack.py`` (both modes at FF give the same figures), the
rest from sign-off's report.

==========================================  ===============  ===============
Figure                                      1.125 GHz        1.2 GHz
==========================================  ===============  ===============
Setup WNS, func at SS, TT, FF               +32.1, +160.3,   +32.5, +157.9,
                                            +221.6 ps        +208.4 ps
Setup WNS, shift at SS, TT, FF              +3,573, +3,692,  +3,631, +3,726,
                                            +3,758 ps        +3,780 ps
Hold WNS, func at SS, TT, FF                +21.0, +14.3,    +23.8, +13.9,
                                            +7.4 ps          +9.1 ps
Hold WNS, shift at SS, TT, FF               +21.0, +14.3,    +20.9, +13.9,
                                            +7.4 ps          +9.1 ps
Synthesized cells                           55,399           56,058
Placed cells (sign-off's count)             60,352           61,005
Added: taps and end caps                    5,047            5,047
Added: port buffers                         354              353
Added: design repair and tie cells          257              258
Added: clock tree buffers                   734              761
Added: setup repair, net                    2,306            2,289
Added: scan enable tree and outputs         537              537
Added: hold buffers                         765              749
Setup repair resizes                        7,963            13,045
Hold buffers on SI pins                     115              136
Hold buffers on D from input ports (pins)   541 (168)        537 (181)
Median hold slack of those pins             14.5 ps          14.1 ps
Hold buffers on other D pins                22               31
Hold buffers ahead of a gate                87               43
SLVT share                                  9.7%             11.6%
Routed utilization                          55.5%            55.7%
Cell area                                   9,646 um2        9,716 um2
Workload power at TT                        72.56 mW         77.43 mW
Of it in the SRAMs                          62.31 mW         66.45 mW
Leakage at TT                               1.303 mW         1.317 mW
Static drop, VDD and VSS                    0.98, 0.86%      1.05, 0.92%
Clock latency at SS                         248.3 ps         248.2 ps
Clock skew, core_clk at SS                  45.7 ps          40.9 ps
Port skew                                   23.5 ps          21.8 ps
Clock pin slew at TT                        45.2 ps          40.1 ps
Wire length                                 480,527 um       487,014 um
==========================================  ===============  ===============

The added cells are by cause, over every stage (``make added_cells``); the
setup repair's net count is its rebuffering and remapping, added less removed.
The faster grade takes about the same cells from layout, since synthesis did
most of its work, but its setup repair resized 13,045 cells against 7,963.
Power is taken at each grade's own clock, so most of the 4.9 mW is the SRAMs'
estimates scaled by 1.2 / 1.125 and the faster toggling. The workload
takes 56,983 cycles at 1.2 GHz and 56,984 at 1.125 GHz: the bench keeps
``apb_clk`` at 5 ns, and the one-cycle difference is where the register
accesses fall against the faster core clock. The added cells by stage and
cause are in ``make added_cells GRADE=1200``.

The stream inputs carry 537 hold buffers on 181 pins in this grade, under the
1.125 GHz grade's 541 and release 1.0's 539, with a median slack of 14.1 ps.
That row of ``signoff/pending`` belongs to the 1.125 GHz grade and stays.

``make hold_compare GRADE=1200`` read every table on this layout. The ECO's
extraction reads hold at most 7.5 ps better than sign-off (7.2 ps on the
1.125 GHz layout), so both ECO passes need the 8 ps margin that they have,
with 5 ps at the 99.9th percentile:

.. code-block:: text

   extraction, func, all   22508   0.7  -0.9  0.1  0.6  1.6  3.0  4.1  7.5
   ECO, func     final layout, sign-off's timer    8 4 3    4 3 2    8 5 4
   PASS hold comparison: every table read

Unchecked here: DRC judged the 68 windows of one draw.
