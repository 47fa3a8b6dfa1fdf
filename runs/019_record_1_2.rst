Record run of release 1.2
=========================

The record run was a fresh clone of commit ae9fb75 beside the lock, built
from an empty folder with ``make signoff SIGNOFF_FLAGS=--record``, in 62 min
with the project's checks. Its final DEF is byte-identical to that of the main
build and of ``ports_3`` in run 017.

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  slack        45 of 45 items passed, 386 s
   PASS  clocks       16 of 16 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 1530 s
   ERROR faults       1 of 2 items passed, 13 s
           error swapped_reference: the command fails without the fault: Error: handoff_timing.tcl, 29
           read_verilog: Error: cannot read file .../rec12/build/signoff/pmi_engine/layout/final.v.
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pmi_engine (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Every check but ``faults`` passed. The new fault's check read the netlist
and timing of the sign-off run in progress, and sign-off leaves that run's
folder out of the copy in which it runs a fault, so the check could not run
on the clean copy. It now times the hand-off SDC against the mode's own
constraints on the flow's final netlist and the hand-off parasitics (26870b9,
run 018). The record was written all the same, from this layout, and was
committed as ``runs/signoff.csv``; the release run (run 020) compares against
it.

The project's checks: the floorplan check, the SLVT share (5,872 of 60,352
cells, 9.7%), the scan shift through all nine chains, the four-state reset
check, the path report and the view check passed. ``make check_handoff``
failed on the Liberty port arcs only (224 of 5,660 figures over 1 ps, run
018). Its SDC part passed: every reference register equals sign-off's in both
modes at SS, TT and FF, and every worst slack of each kind lies within 1 ps.

Release 1.1 against this layout
-------------------------------

Release 1.1 is run 015. Hold buffers come from ``make added_cells``, the
stream input medians from ``scripts/port_hold_slack.py`` (both modes at FF
give the same figures), the rest from sign-off's report:

=========================================  ===========  ===========
Figure                                     Release 1.1  This run
=========================================  ===========  ===========
Hold buffers on SI pins                    256          115
Hold buffers at macro inputs               12           0
Hold buffers on D from input ports (pins)  801 (177)    541 (168)
Median hold slack of those pins            29.3 ps      14.5 ps
Hold buffers on other D pins               257          22
Hold buffers ahead of a gate               190          87
Hold buffers, other kinds                  4            0
Hold buffers, all                          1,520        765
Placed cells (sign-off's count)            61,110       60,352
Routed utilization                         55.7%        55.5%
Cell area                                  9,708 um2    9,646 um2
Workload power at TT                       72.59 mW     72.56 mW
Leakage at TT                              1.311 mW     1.303 mW
Setup WNS, func at SS                      +41.5 ps     +32.1 ps
Setup WNS, shift at SS                     +3,597 ps    +3,573 ps
Hold WNS, func at FF                       +10.0 ps     +7.4 ps
Hold WNS, shift at FF                      +10.0 ps     +7.4 ps
Clock skew, core_clk at SS                 57.4 ps      45.7 ps
Port skew                                  35.9 ps      23.5 ps
Clock latency at SS                        251 ps       248 ps
Clock pin slew at TT                       45.4 ps      45.2 ps
Static drop, VDD and VSS                   0.98, 0.86%  0.98, 0.86%
Wire length                                486,053 um   480,527 um
=========================================  ===========  ===========

Run 015 quoted 27.6 ps for the median of release 1.1 by a count that could
not be repeated; the script gives 29.3 ps on that layout. The stream inputs
keep 541 buffers, three too many for the target of fewer than release 1.0's
539, after the three attempts of run 017, and the median meets its 15 ps.
Both stand in ``signoff/pending``.

Setup lost 9.4 ps, on the solver's partial products
(``u_solver.w_re[1][2]`` to ``u_solver.g_square[1].u_re.partial[0][29]``,
+32.1 ps), not on the ports (run 017). The worst hold path at FF is
``u_egress.word_taken_last`` to ``u_egress.read_ptr[0]`` (+7.4 ps).

The stall, broadcast and bank paths stay single-cycle checks with no
exception (``make path_report``): 780 stall, 816 iterate and 1,040 bank pairs.
At SS the stall keeps +156.5 ps (to the address of ``u_cov_sb1``, whose clock
now comes earlier), the ``u_iter`` broadcast +436.0 ps and the banks to the
lanes +78.7 ps. From ``hold_in`` setup is +34.1 ps into the egress output
clock gate and hold +18.0 ps into ``u_egress.out_valid`` at FF. TURN_MAX
stays at 81 over 96 reports.

Reference registers and means
-----------------------------

=======  ============================================  ======================================  ===========
Corner   ``core_clk`` reference                        ``apb_clk`` reference                   Means (ps)
=======  ============================================  ======================================  ===========
SS       ``u_solver.u_re[0][1]``                       ``u_regs.shadow_thresh[12]``            248.3, 75.8
TT       ``u_solver.g_square[1].u_re.partial[1][7]``   ``u_regs.status_copy[2]``               181.1, 55.6
FF       ``g_lane[1].u_lane.row_im[20]``               ``u_regs.status_copy[15]``              142.9, 43.8
=======  ============================================  ======================================  ===========

What was not run
----------------

``make hold_compare`` was not run on this layout. The three faults planted
only at a release were not planted here.
