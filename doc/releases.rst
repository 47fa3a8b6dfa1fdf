Release notes
=============

1.7
---

Not released yet. Release 1.7 mends four faults at the register interface and
adds spare cell clusters to both grades' hand-off layouts, so that a logic fix
found once the base layers are made can be done in metal alone. The fix is a
patch of the locked RTL and testbench in ``eco/``, applied after the macro
clock gating patch, so every layout is new: each grade's base layout is laid
out from the locked RTL with the fix, the macro clock gating ECO of release
1.6 is made on it by the same stage, and the spare clusters are placed on
that. Every target and limit is unchanged. All six layouts are built in
run 037, and all six passed their development sign-off runs there. The
release runs, one for each grade from a fresh clone, have not been made.

=============================  =======================================  ======================  ===============  ===========
Layout                         Sign-off configuration                   Build folder            Development run  Release run
=============================  =======================================  ======================  ===============  ===========
1.125 GHz, base                ``signoff/pmi_engine.toml``              ``build/``              run 037          not made
1.125 GHz, macro gating        ``signoff/pmi_engine_eco.toml``          ``build/gating/``       run 037          not made
1.125 GHz, spare cells         ``signoff/pmi_engine_spare.toml``        ``build/spare/``        run 037          not made
1.2 GHz, base                  ``signoff/pmi_engine_1200.toml``         ``build/1200/``         run 037          not made
1.2 GHz, macro gating          ``signoff/pmi_engine_1200_eco.toml``     ``build/1200/gating/``  run 037          not made
1.2 GHz, spare cells           ``signoff/pmi_engine_1200_spare.toml``   ``build/1200/spare/``   run 037          not made
=============================  =======================================  ======================  ===============  ===========

* Register interface (``eco/register_interface.patch``). A report asks for
  its configuration snapshot as soon as its first vector is in, even while an
  earlier report computes, and keeps it until it starts, so a write made
  while it waits goes to the next report. ``REPORTS`` counts reports whose
  last word has been taken. ``BUSY`` stays high with up to five reports in
  flight. After an APB reset the register side acknowledges the first status
  request without a copy, so the copy never holds a word from before the
  reset. The testbench run ``registers`` checks all four, and fails on the
  design without the fix. A report queued behind another now starts without
  waiting for a snapshot handshake, so its words come out earlier, and the
  words themselves are unchanged in every run.
* ``VARIANT=spare`` builds the spare layout of either grade in
  ``build/spare/`` or ``build/1200/spare/`` from the gating layout.
* The stage (``flow/spare.tcl``) maps the gating layout's free sites and
  routed wires, sites the clusters of 14 cells by a cover of the registers,
  places them at free sites with every other cell locked, ties every input low
  and routes the tie nets. It keeps every spare cell 1.5 um from the stall
  flops' output nets. It makes 59 clusters at 1.125 GHz and 64 at 1.2 GHz,
  every register lies within 21.1 and 20.6 um of every cell of its nearest
  cluster (limit 25 um), and the frozen check finds only spare cells added.
* ``make spare_check`` is a new own check of the clusters' reach, ties and
  open outputs. The scan check counts the spare flops apart by name, the
  clock arrival comparison holds them to no clock, and the clock arrival and
  macro pin comparisons of a spare layout are made against its gating layout.
* Both grades' views are rebuilt from the spare layouts with the same LEF
  header, pins and north pin file. The gating configurations compare no
  views, and the hand-off faults moved to the spare configurations.
* Own scripts print paths from the project root. The DRC window script
  places each window cut on the one square of the grid that all its shapes
  reach. On cuts of all 340 windows made from a gating layout's GDS the
  median of the layers had put 73 one square off, so the window counts of
  runs 028 and 032 may be off beside the macros.

1.6
---

Released on 2026-12-25 from commit 2215b08, with one release run for each
grade: a fresh clone built from an empty folder with ``make signoff
SIGNOFF_FLAGS=--release`` (run 033, from commit 45f6b7a) and ``make signoff
GRADE=1200 SIGNOFF_FLAGS=--release`` (run 034, from commit 2215b08), each of
which builds the grade's released layout and the macro clock gating ECO on it
and signs off both. The commits between the two change only the hand-off SDC
check, the 1.2 GHz grade's views and records, and documents, and nothing that
the 1.125 GHz layouts, views or configurations are built from. The two runs
were meant to run one after the other, but they overlapped by 27 minutes: the
1.2 GHz run was started while the 1.125 GHz one was in its ECO's sign-off,
because in sequence they would not have ended within the working session.
Each ran in its own clone and folder with its cores capped, and at least 25 GB
of memory stayed available whenever it was looked at.

All four configurations passed at the release bars. At 1.125 GHz the
released layout's passed with 30 checks, faults 4 of 4 and record 19 of 19,
and the ECO's with 32 checks, faults 8 of 8, rebuilt 14 of 14 and record 19
of 19 (run 033). At 1.2 GHz the same counts held (run 034). Every own check of
the four layouts passed, each ECO's clock arrival comparison with its listed
miss, and ``make signoff`` exited 0 at both grades. Both 1.125 GHz DEFs are
byte-identical to release 1.5's (MD5 beginning 4dffa6af and d4bfd495), the
released 1.2 GHz DEF to run 023's (SHA-256 beginning 78e5fdfc), and every
view built in either run equals the committed one. Later commits change only
documents, run records and the open items file.

==========================  =====================================  ======================  ===============  ===========
Layout                      Sign-off configuration                 Build folder            Development run  Release run
==========================  =====================================  ======================  ===============  ===========
1.125 GHz, released         ``signoff/pmi_engine.toml``            ``build/``              run 019          run 033
1.125 GHz, macro gating     ``signoff/pmi_engine_eco.toml``        ``build/gating/``       run 027          run 033
1.2 GHz, released           ``signoff/pmi_engine_1200.toml``       ``build/1200/``         run 023          run 034
1.2 GHz, macro gating       ``signoff/pmi_engine_1200_eco.toml``   ``build/1200/gating/``  run 030          run 034
==========================  =====================================  ======================  ===============  ===========

This release gates the SRAM clocks of the 1.2 GHz grade of release 1.5
(commit ea6ce56) with the same functional ECO as the 1.125 GHz grade, on the
grade's routed layout, the final DEF of run 023 (SHA-256 beginning
78e5fdfc). The locked RTL, the locked patch ``eco/macro_clock_gating.patch``,
the outline, the pins, the scan chains and every target stay as they were.
Both grades' hand-off views are rebuilt. The 1.125 GHz layouts are those of
release 1.5, byte for byte.

* ``VARIANT=eco`` now builds on either grade. The patched RTL is synthesized
  at the grade's clock (56,258 cells at 833 ps) as the ECO's ``files.synth``,
  and ``make GRADE=1200 VARIANT=eco gating_enable_cone`` finds no stall
  register in any gate enable's cone of that netlist.
* The ECO stage is the same script with the grade as a parameter, and it
  finds every buffer, enable net and stall-free copy by query. At 1.2 GHz
  synthesis merged the stall OR of the three eigenvector RAMs' ``ce`` into an
  AO32, which the stage now reduces with the stall inactive (to an AND3). It
  adds 20 cells, removes the nine BUFx12 and routes 44 nets again, and the
  hold round at the 8 ps margin found nothing to repair.
* The gate cells come from a file per grade (``flow/gate_cells_1200.tcl``),
  sized on sign-off's own parasitics of four trial layouts with the early and
  late arrival at SS and FF (run 030). Nine of the 11 macro clock pins land
  within the 5 ps aim on all four edges. ``u_eig1`` and ``u_eig2`` arrive up
  to 6.5 and 8.4 ps late at FF, because the DC gates' clock pins double the
  load of their feed buffer, and that stays open
  (``macro_clock_arrival_1200``).
* ``make macro_pin_compare`` is a new own check of both ECOs. It times every
  signal pin of the nine macros on sign-off's parasitics, setup at SS and
  hold at FF in both modes, and holds each to the released design's worst
  slack or its own released slack where that was smaller. Both ECOs pass it,
  with lowest margins of +3.49 ps (1.125 GHz) and +2.95 ps (1.2 GHz), so no
  delay cell was needed.
* ``signoff/pmi_engine_1200_eco.toml`` has the released 1.2 GHz DEF as its
  frozen start, the nine buffers excepted, goals set from the prediction
  (47.90 mW in all and 37.08 mW in the SRAMs, 2% each side), its own record
  rows, the views in ``views/1200/`` and the faults that moved there from the
  released 1.2 GHz configuration, which now compares no views.
* The Liberty arc sessions hold ``scan_mode`` and ``scan_en`` at their
  drivers' slews, the cause of the optimistic reset figures measured in 1.5.
  The 1.125 GHz views' optimistic figures fell from 2,500 up to +0.54 ps to
  2,445 up to +0.16 ps, and the 1.2 GHz ECO views have 4,334 up to +0.14 ps,
  none over 1 ps (run 031). ``views_optimism`` stays open with these figures.
* The hand-off SDC check (``make check_handoff_sdc``) now times in OpenROAD
  with the abstracts read. In plain OpenSTA sign-off's helper counted the
  macros' read clocks in the mean clock arrival, which picked another
  ``core_clk`` reference than sign-off on the 1.2 GHz ECO (run 031).
* The routing stage, the hold ECO and the gating stage share their steps in
  ``flow/reroute.tcl``, and the clock arrival and path report sessions find
  the macro clock gates in ``scripts/macro_gates.tcl``. Rebuilt after that
  change, every released and ECO DEF is byte-identical to its release's.
* ``make signoff`` at either grade builds and signs off the released layout
  and its ECO, and ``make ci`` runs both ECO configurations' lock, design and
  bench checks.
* The README is under 10 kB, and the build notes are a document of their own
  (Building and checking).

===========================================  ====================================  ====================================
Figure (1.2 GHz)                             1.5 (run 023)                         1.6 (run 030)
===========================================  ====================================  ====================================
Workload power at TT                         77.43 mW                              47.90 mW
SRAM power at TT                             66.45 mW                              37.07 mW
Static drop, VDD and VSS                     1.05, 0.92%                           0.53, 0.62%
Setup WNS, func at SS                        +32.5 ps                              +32.5 ps
Hold WNS, func and shift at FF               +9.1, +9.1 ps                         +9.1, +9.1 ps
Worst macro input hold at FF                 +15.25 ps (``u_cov_wb0``)             +12.05 ps (``u_cov_wb0``)
Largest macro clock arrival move             n/a                                   +8.4 ps (late at FF, ``u_eig2``)
Worst macro clock gate enable setup at SS    no gates                              +173.5 ps (``u_cov_sb1``)
Placed cells                                 61,005                                61,016
Wire length                                  487,014 um                            487,642 um
===========================================  ====================================  ====================================

1.5
---

Released on 2026-12-25 from commit ea6ce56, by the release run (run 029): a
fresh clone built from an empty folder with ``make signoff
SIGNOFF_FLAGS=--release``, which builds the released 1.125 GHz layout and the
macro clock gating ECO on it and signs off both. Both configurations passed at
the release bars: the released layout's with 30 checks, faults 4 of 4 and
record 19 of 19, and the ECO's with 32 checks, faults 8 of 8, rebuilt 14 of 14
and record 19 of 19. Every own check of both layouts passed, the clock
arrival comparison with its listed miss, and ``make signoff`` exited 0.
Later commits change only documents and run records.

=======================  ================================  =================  ===============  =============
Layout                   Sign-off configuration            Build folder       Development run  Release run
=======================  ================================  =================  ===============  =============
1.125 GHz, released      ``signoff/pmi_engine.toml``       ``build/``         run 019          run 029
1.125 GHz, macro gating  ``signoff/pmi_engine_eco.toml``   ``build/gating/``  run 027          run 029
1.2 GHz, unchanged       ``signoff/pmi_engine_1200.toml``  ``build/1200/``    run 023          run 026 (1.4)
=======================  ================================  =================  ===============  =============

This release gates the SRAM clocks of the 1.125 GHz grade of release 1.4
(commit 3ba6938), as a functional ECO on its routed layout, the final DEF of
run 019 (MD5 beginning 4dffa6af). The locked RTL (commit 1d6ed9c), the
outline, the pins, the scan chains and every target stay as they were. The 1.2 GHz grade
keeps its release 1.4 layout, views and release run (run 026) and has no
macro gating.

* Each of the 11 macro clock pins (``clk`` of the seven RAMs, ``rclk`` and
  ``wclk`` of ``u_est_buf`` and ``u_iter``) has a clock gate of its own,
  enabled by the macro's access enable before the stall OR (``ce``), by
  ``ren`` or by ``wen``, with ``scan_en`` as its test enable. The RTL change
  is ``eco/macro_clock_gating.patch``, which make applies to a copy of the
  locked RTL in ``build/gating/rtl``, and that copy is synthesized as the
  reference of the ECO's equivalence check.
* Where the solver masks a write with the stall (the eigenvector RAMs and
  the iteration store's write), the gate's enable is formed again from a copy
  of its cells with the stall held inactive (seven copies), so the stall gains
  no endpoint. Five ``ce`` nets that existed only inverted get an inverter.
* The layout ECO (``flow/macro_gating.tcl``) replaces the nine macro clock
  buffers (BUFx12) by the 11 gates at the buffers' places: ICGx8DC at the
  seven RAMs, ICGx5 at ``u_est_buf`` and ICGx4 at ``u_iter``, sized by
  measured arrival. It adds 23 cells and removes 9, locks every other cell
  around legalization and routes 47 nets again. It then runs the released
  ECO's hold repair in shift and func at the 8 ps margin, which in run 027
  found no endpoint under it. By the flow's extraction every macro clock pin
  arrives within 3.6 ps of the released layout's at SS and FF (run 027).
* The ECO has its own sign-off configuration, with the released DEF as the
  frozen start (ports, pins, pin order, outline and placement, the nine
  buffers excepted), goals on the workload power and the faults
  ``moved_start_cell`` and ``macro_gate_write_enable`` besides the hand-off
  faults. The hand-off views in ``views/`` are the ECO layout's, so the
  released layout's configuration compares no views.
* ``make signoff`` at 1.125 GHz builds both layouts, signs off both
  configurations and runs the own checks of both, which for the ECO add the
  clock arrival comparison of every sink (``make clock_compare``) and a path
  report in which the stall must keep the released layout's endpoints.
  ``make ci`` runs the ECO configuration's lock, design and bench checks on
  the patched RTL.

Before the ECO's sign-off, ``make macro_clock_power`` predicted the workload
power from each macro clock pin's enabled cycles (the workload has no stall
cycles): 44.9 mW in all and 34.8 mW in the SRAMs, against 72.56 and 62.31 mW.
The power goals are those figures, 2% each side.

===========================================  ====================================  =======================================================
Figure (1.125 GHz)                           1.4 (run 019)                         1.5 (run 027)
===========================================  ====================================  =======================================================
Workload power at TT                         72.56 mW                              44.90 mW
SRAM power at TT                             62.31 mW                              34.79 mW
Leakage at TT                                1.303 mW                              1.303 mW
Static drop, VDD and VSS                     0.98, 0.86%                           0.44, 0.42%
Setup WNS, func at SS                        +32.1 ps                              +32.1 ps
Setup WNS, func at TT and FF                 +160.3, +221.6 ps                     +159.9, +221.1 ps
Setup WNS, shift at SS                       +3,573 ps                             +3,573 ps
Hold WNS, func and shift at FF               +7.4, +7.4 ps                         +7.4, +7.4 ps
Hold WNS at SS                               +21.0 ps                              +21.2 ps
Worst macro input hold at FF                 +12.30 ps (``u_cov_wb0``)             +10.95 ps (``u_cov_wb0``)
Largest macro clock arrival move, SS and FF  n/a                                   +8.5 ps (late at FF, ``u_eig2``)
Worst macro clock gate enable setup at SS    no gates                              +199.0 ps (``u_cov_sb1``)
Synthesized cells                            55,399                                56,521 (patched RTL)
Placed cells                                 60,352                                60,366
Hold buffers                                 765                                   765
SLVT share                                   9.7%                                  9.7%
Routed utilization                           55.5%                                 55.5%
Clock latency at SS                          248.3 ps                              248.4 ps
Clock skew, core_clk at SS                   45.7 ps                               45.8 ps
Port skew                                    23.5 ps                               23.5 ps
Clock pin slew at TT                         45.2 ps                               45.2 ps
===========================================  ====================================  =======================================================

The table of each macro's input hold slack before and after, and the clock
arrival comparison of every sink, are in run 027.

The development run (run 027) signed off the released layout's configuration
again (SIGNOFF PASS, 30 checks passed) and ran the ECO's configuration with
``--record`` on every check but ``rebuilt`` and ``faults``, which ran apart on
the same build. The ECO's run gave SIGNOFF PARTIAL with 29 checks passed, and
the two run apart passed (``rebuilt`` 14 of 14, ``faults`` 5 of 5). The own
checks of both layouts passed one at a time, with the clock arrival
comparison open as a listed miss. The ECO replaced the nine macro clock
buffers by the 11 gates and moved no other cell, so its unit picture
(``runs/units_eco.png``) equals release 1.4's (``runs/units.png``) but for
them.

Run 027 also gave these figures for the targets:

=============================  ===========================================================
Target                         Figures of the ECO layout (run 027)
=============================  ===========================================================
``apb_clk``                    ``crossings`` 8 of 8, every crossing a synchronizer, a
                               qualified hold or a reset scheme
Modes, scan and clock gating   both modes timed, with the chains and flops of release 1.4,
                               81 clock gates and the 11 macro clock gates
Uncertainty, port budgets      ``sdc`` 21 of 21, ``constrained`` 19 of 19 and ``clocks``
                               16 of 16
Hand-off timing                pulse-width figures within 0.51 ps (``make check_handoff``)
Outline and pins               33,257.7 um2 and an aspect ratio of 1.198, with the outline
                               and pins held to release 1.4 by the frozen check (6 of 6),
                               and 370 ports in the view check
Layers                         nothing on M8 or M9, 0 router violations
SLVT share                     5,883 of 60,366 cells
Size                           5,047 taps among the placed cells
Bit-exact results              ``bench`` 15 of 15 on the patched RTL, ``hold`` among
                               them, and ``gatesim`` 22 of 22 on the ECO netlist
Stall and broadcast paths      0 failures at SS and FF (``make path_report
                               VARIANT=eco``), the stall's 272 endpoints kept, and
                               +79.4 ps from the banks to the lanes
Solver turnaround              the worst ``PERF.TURN_MAX`` of the bench runs on the
                               patched RTL
DRC, LVS                       0 markers judged, LVS 7 of 7
Equivalence                    ``equiv`` against the synthesized patched RTL, and ``rtl``
                               7 of 7 with 1,435 of 35,074 points on random cycles
Coverage and mutants           99.2% of lines, the mutants 27 of 30 and 17 of 20, on the
                               patched RTL
Hand-off                       built from the ECO layout by ``make VARIANT=eco handoff``
                               with the committed views in ``views/``
=============================  ===========================================================

The DRC deck runs on 68 of the die's 340 windows a run. Every window that
holds a cell or a net wire that the ECO changed must be among the windows
that the ECO's runs checked (``scripts/drc_windows.py --change`` with the
released and the ECO's final DEF). The ECO changed
78 windows, and the DRC runs recorded in run 028
checked 71 of them and judged
no violations. Those 15 draws checked 225 of the 340 windows of the ECO layout.

Open in this release, besides those of 1.4 that still stand:

* The saving of the macro clock gating rests on the estimate SRAM views,
  whose clock energy (1.345 pJ an edge) ignores the enable. A real SRAM
  charges less for an edge with its enable low, so the real saving may be
  smaller.
* A gate's enable is timed at the gate's own clock pin, one gate delay ahead
  of the macro's, so ``ce`` and ``ren`` have less setup slack than at the
  macro's own pins.
* The 1.2 GHz grade has no macro gating.
* On sign-off's parasitics six macro clock pins move by more than the 5 ps
  aim on the edges that the sizing did not measure: the south banks' early
  arrival at SS by up to -7.0 ps and the eigenvector RAMs' late arrival at FF
  by up to +8.5 ps (``macro_clock_arrival``, run 027). Sign-off's setup and
  hold keep the released figures.
* 7 of the 78 DRC windows that the ECO changed were drawn by none of 15
  DRC runs (``drc_change_windows``, run 028).
* 2,500 of the ECO views' 16,986 port figures are optimistic, by up to
  0.54 ps. A slew index at the reset's driver slew removed only 0.04 ps of the
  worst in a trial; the measured cause is ``scan_mode``'s driver slew on the
  resets' arcs (``views_optimism``).

1.4
---

Released on 2026-12-25 from commit 3ba6938, with one release run for each
speed grade: a fresh clone of that commit built from an empty folder with
``make signoff SIGNOFF_FLAGS=--release`` (and ``GRADE=1200`` for the second).
Both passed the whole sign-off at the release bars: the 1.125 GHz grade
(run 025) with 31 checks, faults 6 of 6, record 19 of 19 and rebuilt 14 of
14, and the 1.2 GHz grade (run 026) with 31 checks, faults 7 of 7, record 19
of 19 against run 023 and rebuilt 14 of 14. Every project check passed at
both, ``make check_handoff`` included, so ``make signoff`` exited 0 at both.
Both sign-off runs were started side by side and stopped, one by the kernel
for memory and the other with it; each ``make signoff`` was then run again
in its own clone, one at a time, and rebuilt nothing (runs 025 and 026).

=========  ===================================  ===============  ===========  ===========
Grade      Sign-off configuration               Build folder     Record       Release run
=========  ===================================  ===============  ===========  ===========
1.125 GHz  ``signoff/pmi_engine.toml``          ``build/``       run 019      run 025
1.2 GHz    ``signoff/pmi_engine_1200.toml``     ``build/1200/``  run 023      run 026
=========  ===================================  ===============  ===========  ===========

The 1.125 GHz grade's configuration, record and layout are those of release
1.3, and only its views changed. Its layout is that of releases 1.2 and 1.3,
with a final DEF byte-identical to run 019's.

This release adds a 1.2 GHz speed grade of the same block, a drop-in for the
same place in the modem, beside the 1.125 GHz grade of release 1.3 (commit
d75210a). That commit, built on a fresh clone from an empty folder, gave its
final DEF, LEF, pin file and six SDCs byte for byte; its Liberty views were
not rebuilt to the end, because their 126 sessions could not share the
machine with the two release runs (42 had started when the build was
stopped). The RTL (commit 1d6ed9c, two
lanes), the outline, the pins, the nine macros, the scan chains and the clock
gating are the same in both grades.

* The functional SDC takes the grade (``PMI_GRADE``) from a table that holds
  each grade's ``core_clk`` period and stream budgets: 889 ps with 400, 444
  and 356 ps, or 833 ps with 375, 416.5 and 333.2 ps, the same 45, 50 and
  40% of the cycle. The 1.125 GHz grade built from it gives release 1.3's
  synthesized netlist and final DEF byte for byte. Sign-off passes the grade
  as a variable of the mode, and ``make GRADE=1200`` builds the second grade
  in ``build/1200/`` with its own configuration, record, views
  (``views/1200/``) and faults.
* The 1.2 GHz grade is synthesized at 833 ps and laid out with the first
  grade's floorplan and flow settings. It met setup at SS by +32.5 ps and
  hold at FF by +9.1 ps at its first layout (run 023), so no path needed a fix
  of its own.
* The Liberty views of both grades carry each clock pin's minimum pulse width,
  high and low, as sign-off reads it from the netlist, and ``make
  check_handoff`` compares it with the netlist. The fault ``moved_width``
  shows the comparison failing on a view with one table moved by 2 ps.
* The views' slew indices add 28 and 56 ps and their load indices 4.07 and
  8.15 fF to the cells' own, where the SDC's clock slews and loads lie.
  No port figure of either grade is more than 1 ps from the netlist, and the
  optimistic ones fell from 5,813 up to +0.62 ps to 2,508 up to +0.54 ps at
  1.125 GHz and 4,307 up to +0.14 ps at 1.2 GHz (run 024).
  The row of this check stays in ``signoff/pending``.
* CI takes the 1.2 GHz grade through placement, its floorplan check and its
  early sign-off run.

==========================================  ===============  ===============
Figure (run 019 against run 023)            1.125 GHz        1.2 GHz
==========================================  ===============  ===============
``core_clk`` period                         889 ps           833 ps
Setup WNS, func at SS, TT, FF               +32.1, +160.3,   +32.5, +157.9,
                                            +221.6 ps        +208.4 ps
Setup WNS, shift at SS, TT, FF              +3,573, +3,692,  +3,631, +3,726,
                                            +3,758 ps        +3,780 ps
Hold WNS, func at SS, TT, FF                +21.0, +14.3,    +23.8, +13.9,
                                            +7.4 ps          +9.1 ps
Hold WNS, shift at SS, TT, FF               +21.0, +14.3,    +20.9, +13.9,
                                            +7.4 ps          +9.1 ps
Synthesized cells                           55,399           56,058
Placed cells                                60,352           61,005
Added: taps and end caps                    5,047            5,047
Added: port buffers                         354              353
Added: design repair and tie cells          257              258
Added: clock tree buffers                   734              761
Added: setup repair, net                    2,306            2,289
Added: scan enable tree and outputs         537              537
Added: hold buffers                         765              749
Hold buffers on SI pins                     115              136
Hold buffers on D from input ports (pins)   541 (168)        537 (181)
Median hold slack of those pins             14.5 ps          14.1 ps
SLVT share                                  9.7%             11.6%
Routed utilization                          55.5%            55.7%
Cell area                                   9,646 um2        9,716 um2
Workload power at TT, at the grade's clock  72.56 mW         77.43 mW
Of it in the SRAMs                          62.31 mW         66.45 mW
Leakage at TT                               1.303 mW         1.317 mW
Static drop, VDD and VSS                    0.98, 0.86%      1.05, 0.92%
Clock latency at SS                         248.3 ps         248.2 ps
Clock skew, core_clk at SS                  45.7 ps          40.9 ps
Port skew                                   23.5 ps          21.8 ps
Clock pin slew at TT                        45.2 ps          40.1 ps
Wire length                                 480,527 um       487,014 um
==========================================  ===============  ===============

The added cells are by cause over every layout stage (``make added_cells``),
the hold buffers by class and the medians from ``scripts/port_hold_slack.py``
at FF (both modes give the same figures). Run 023 has the rest.

The 1.2 GHz grade's other figures for the targets are these, from run 023
unless another run is named:

=============================  ===========================================================
Target                         Figures of the 1.2 GHz grade
=============================  ===========================================================
Modes, scan and clock gating   both modes signed off, 11,266 of 11,272 flops on 9 chains
                               (the 6 reset synchronizer flops are not) and 81 clock
                               gates, every chain shifting its length (``SCAN PASS``,
                               run 026)
Port budgets                   375, 416.5 (hold), 375 and 2.5 ns in, 375, 333.2 and
                               2.5 ns out
Hand-off timing                the hand-off SDCs of both modes at SS, TT and FF name
                               sign-off's reference registers and time within 1 ps of
                               sign-off, and 48 pulse-width figures lie within 0.35 ps
                               (run 024)
Pins                           the north pin file is identical, and the LEF's pin shapes
                               equal those of the 1.125 GHz grade, the LEF differing only
                               in the obstructions of its own routing (run 024)
Layers                         nothing on M8 or M9, 0 router violations
SLVT share                     7,053 of 61,005 cells
Static drop                    worst at ``u_iter``
Bit-exact results              ``bench`` 15 of 15, ``gatesim`` 22 of 22
Stall and broadcast paths      every one of 780 stall, 816 iterate and 1,040 bank pairs
                               a single-cycle check with no exception (``make
                               path_report GRADE=1200``), +64.6 ps from the banks to
                               the lanes
Solver turnaround              81 cycles, as the RTL and bench are those of the
                               1.125 GHz grade
Equivalence                    ``rtl`` 7 of 7 with 1,432 of 35,041 points on random
                               cycles
Coverage and mutants           99.2% of lines, the mutant figures on the locked RTL
Hand-off                       the same files in ``views/1200/`` (``rebuilt`` 14 of 14,
                               run 026)
=============================  ===========================================================

On ASAP7 the DRC deck runs on 68 of the die's 340 windows of about 10 um a
run. On the 1.125 GHz layout the record run and seven more seeds
(``--seed 1`` to ``7``, each with its own ``--out``) checked 206 distinct
windows, 61% of the die, and found 0 violations (``scripts/drc_windows.py``,
run 020). The other 134 windows are unchecked. The 1.2 GHz layout has 0
markers judged and LVS 7 of 7 in the 68 windows of each run's draw (runs 023
and 026).

The full equivalence proofs (``equiv`` 6 of 6 and the CI equivalence run) hold
the scan enable and scan mode at 0 and leave the scan outputs out. They cover
every register, output, clock, reset and macro input of the final netlist
against synthesis, and of the placed netlist against the RTL. Sign-off's
``rtl`` check (7 of 7) is not a full proof. At 1.125 GHz, 1,440 of its 35,041
compare points, the lanes' multiplier halves (``g_lane[*].u_lane.ii_high``),
rest on 64 random runs of 20,000 cycles with no difference, and the other
33,601 are proved (run 019). The split moves by a few points from run to run,
and at 1.2 GHz 1,432 points rest on random cycles (run 023).

Open in this release, besides those of 1.0 that still stand:

* The views' port figures are not free of optimism: 2,508 up to +0.54 ps at
  1.125 GHz (the worst on ``core_rst_n`` setup at SS) and 4,307 up to
  +0.14 ps at 1.2 GHz, within the 1 ps bound. The worst are the resets'
  combinational arcs at a driver slew between the 10 and 20 ps indices
  (reasoned, not measured).
* The views' pulse widths are timed without the SDC's driving cell on the
  clock ports, which sign-off keeps, so at SS their narrowest high pulse of
  ``core_clk`` is 2.59 ps optimistic and their low pulse 2.56 ps pessimistic
  against sign-off (the integration notes' hand-off views).
* The pulse-width comparison is planted as a fault (``moved_width``) in the
  1.2 GHz grade's configuration only, since the 1.125 GHz grade's is kept as
  it was. The same scripts write both grades' views.
* The 1.125 GHz grade's stream inputs keep 541 hold buffers, against fewer
  than release 1.0's 539, after three attempts (run 017). Their median hold
  slack at sign-off is 14.5 ps (at most 15 ps), and the tree
  builder still clocks the ingress beat registers about 5 ps after the mean at
  FF. The 1.2 GHz grade has 537, at a median of 14.1 ps (run 023).
* The DRC deck has checked 206 of the die's 340 windows of the 1.125 GHz
  layout, and only each whole run's 68 on the 1.2 GHz layout.
* Sign-off's early run judges no goals and takes no ``--only``, so CI judges
  the outline goals in its function run, with the placement check on the
  placed layout.
* Setup at SS fell from +41.5 to +32.1 ps with the clock tree change of
  release 1.2, on the solver's partial products (run 017).
* The flow's extraction reads hold up to 7.2 ps more optimistic than sign-off
  (7.5 ps on the 1.2 GHz layout, run 023) and setup about 4 ps more
  pessimistic, and its 8 ps hold margins allow for that (runs 012 and 014).
* Release 1.3's Liberty views were not rebuilt from its commit in this
  release (above).

1.3
---

Released on 2026-12-25 from commit d75210a, by the release run (run 022): a
fresh clone built from an empty folder with ``make signoff
SIGNOFF_FLAGS=--release``. It passed the whole sign-off at the release bars
(SIGNOFF PASS, 31 checks, faults 6 of 6, record 19 of 19 against run 019,
rebuilt 14 of 14) and every project check, ``make check_handoff`` included,
so ``make signoff`` exited 0.

This is a change of the hand-off views of release 1.2 (commit 26870b9, which
still builds its final DEF as it did: the 1.3 run's DEF is byte-identical to
run 019's). The RTL (commit 1d6ed9c), the layout, the outline, the pins, the
macros, the scan chains and every target stay as they were, and the record of
run 019 stands.

* The Liberty views come from OpenSTA's timing of the routed netlist with the
  mode's hand-off SDC at each corner (``scripts/liberty_arcs.tcl``), in place
  of the layout tool's timing model. Each arc is written so that a top that
  reads the view with the hand-off SDC gets the netlist's slack
  (``scripts/write_liberty.py``), the ``set_max_delay -ignore_clock_latency``
  bounds of the resets and crossings included. The integration notes say
  which SDC lines stay beside the views.
* Views of both modes at SS, TT and FF (six, two of them new) are committed
  and rebuilt by sign-off; the LEF, pin file and SDCs are unchanged.
  The views' area is now the die outline (33,258 um2), and they carry no
  pulse-width check, which the 1.2 views did.
* ``make check_handoff`` compares the views with the netlist at SS, TT and FF,
  at the SDC's slews and loads and at a slew and load between the tables'
  indices, and reads every endpoint of an input. The ``moved_arc`` fault shows
  it failing on a view with one table moved by 2 ps.

============  =========================  =========================
Mode, corner  1.2 views: over 1 ps,      1.3 views: over 1 ps,    
              worst gap (ps)             worst gap (ps)           
============  =========================  =========================
func SS       54, +61.01 / 54, +62.12    0, +0.62 / 0, -0.42
func TT       no view                    0, +0.51 / 0, +0.26
func FF       53, +35.76 / 53, +38.57    0, +0.40 / 0, +0.21
shift SS      61, +58.59 / 58, +59.52    0, +0.54 / 0, +0.26
shift TT      no view                    0, +0.50 / 0, +0.26
shift FF      58, +34.56 / 58, +37.35    0, +0.36 / 0, +0.21
============  =========================  =========================

Each cell gives the figures over 1 ps and the worst gap at the SDC's slews and
loads, then at 30 ps and 8 fF, of 1,413 figures in functional mode and 1,418
in scan shift (run 021, the same netlist figures for both). A positive gap is
an optimistic view; the 1.2 views' worst is ``core_rst_n`` into ``apb_clk``
registers. Run 019's check, which read fewer endpoints, had counted 224 of
5,660 over 1 ps for the 1.2 views.

Open in this release, besides those of 1.0 that still stand:

* 5,813 of the 16,986 port figures of the views are optimistic by 0.01 ps or
  more, up to +0.62 ps, within the 1 ps bound (run 021).
* The stream inputs keep 541 hold buffers, against fewer than 539 (run 017).
* The DRC deck has checked 206 of the die's 340 windows of this layout.

1.2
---

Released on 2026-12-24 from commit 26870b9, by the release run (run 020): a
fresh clone built from an empty folder with ``make signoff
SIGNOFF_FLAGS=--release``. Its record comes from run 019, a ``--record`` run
of commit ae9fb75 that gives the same final DEF. The release run passed the
whole sign-off at the release bars (SIGNOFF PASS, 31 checks, faults 5 of 5,
record 19 of 19) and every project check but the Liberty part of ``make
check_handoff``, which is listed below.

This is a change of the layout and the hand-off of release 1.1 (commit
6c5bda8, which still builds its final DEF and views byte for byte, run 020). The RTL (commit
1d6ed9c), the outline, the pins, the macros, the scan chains and every target
stay as they were.

* The SRAM clock buffers hang on a twin of each level-two driver of the tree,
  so the net above the ingress beat registers' clock gate keeps the load that
  the tree balanced.
* The stream inputs are padded for hold in the ECO alone, on its extraction,
  and every hold repair buffers only the ends under its margin.
* The hand-off has an SDC for each mode at SS, TT and FF, each naming the
  reference register that sign-off picks at that corner, in place of one SDC
  for each mode. Liberty views of the shift mode at SS and FF stand beside the
  functional ones.
* ``make check_handoff`` compares the reference registers by name, and the
  views' port arcs with the netlist's timing, and it is one of the own checks.
  The ``swapped_reference`` fault shows its SDC part failing on an SS SDC
  with the FF references.

=========================================  =============  =============
Figure                                     1.1 (run 015)  1.2 (run 019)
=========================================  =============  =============
Hold buffers on SI pins                    256            115
Hold buffers at macro inputs               12             0
Hold buffers on D from input ports         801            541
Median hold slack of those buffered pins   29.3           14.5
Hold buffers on other D pins               257            22
Hold buffers ahead of a gate               190            87
Hold buffers, all                          1,520          765
Placed cells, taps aside                   61,110         60,352
Routed utilization                         55.7%          55.5%
Cell area                                  9,708 um2      9,646 um2
Workload power at TT                       72.59 mW       72.56 mW
Leakage at TT                              1.311 mW       1.303 mW
Setup WNS, func and shift at SS            +41.5, +3,597  +32.1, +3,573
Hold WNS, func and shift at FF             +10.0, +10.0   +7.4, +7.4
Port skew                                  35.9           23.5
Clock skew, core_clk at SS                 57.4           45.7
=========================================  =============  =============

Slacks, skews and the median are in ps. The median of release 1.1 is the
one that ``scripts/port_hold_slack.py`` gives on that layout; run 015 had
quoted 27.6 ps.

Open in this release, besides those of 1.0 that still stand (the corrected
register file abstract, typical-only SRAM views, six mutant survivors, the
reset assertion crossing and the reciprocal square root's expected failure):

* The stream inputs keep 541 hold buffers, against fewer than 539, after
  three attempts (run 017).
* The Liberty views' port arcs differ from the netlist's timing by over 1 ps
  on 224 of 5,660 figures, so ``make check_handoff`` fails (run 018): up to
  13.2 ps pessimistic on the APB inputs, where the layout tool's timer reads
  state-dependent cells faster than OpenSTA, and up to 58.6 ps optimistic on
  ``core_rst_n`` into ``apb_clk`` registers in scan shift, under a bound that
  ignores clock latency.
* The DRC deck has checked 206 of the die's 340 windows of this layout.

1.1
---

Released on 2026-12-24 from commit 6c5bda8, by the release run (run 016): a
fresh clone built from an empty folder, which passed the whole sign-off at the
release bars with every project check. Its record was renewed by run 015, a
passing run of commit 0cf85c6 that gives the same final DEF.

This is a layout change of release 1.0. The RTL (commit 1d6ed9c), the outline,
the pins, the macros and every target stay as they were. The scan chains are
stitched clock gate by clock gate at placement and walked leaf by leaf once
the tree is built, the SRAMs take their clock from one level below the root,
the flow reads the clock-gate views that the hand-off uses, and its hold
margins come from a measurement against sign-off: 10 ps after the tree and at
global route, 8 ps in the ECO. The flow picks the port budgets' reference
register after its parasitics, as sign-off does.

==================================  =============  =============
Figure                              1.0 (run 010)  1.1 (run 015)
==================================  =============  =============
Hold buffers on SI pins             7,499          256
Hold buffers at macro inputs        1,033          12
Hold buffers on D from input ports  539            801
Hold buffers, all                   9,739          1,520
Placed cells, taps aside            70,129         61,110
Routed utilization                  58.0%          55.7%
Cell area                           10,446 um2     9,708 um2
Workload power at TT                72.84 mW       72.59 mW
Leakage at TT                       1.312 mW       1.311 mW
Setup WNS, func and shift at SS     +37.4, +3,609  +41.5, +3,597
Hold WNS, func and shift at FF      +10.6, +10.6   +10.0, +10.0
Clock skew, core_clk at SS          57.6 ps        57.4 ps
==================================  =============  =============

The setup and hold figures are in ps. Run 015 gives every class of hold buffer
and the rest of the figures.

Open in this release, besides those of 1.0 that still stand (the corrected
register file abstract, typical-only SRAM views, six mutant survivors, the
reset assertion crossing, the reciprocal square root's expected failure and
functional-mode Liberty views):

* The hand-off SDCs time within 1.5 ps of sign-off at SS, over the project's
  own 1 ps check, because they name one reference register for all corners.
* The D pins fed from input ports are over-padded by the clock tree stage
  (801 buffers, 27.6 ps of median hold slack).

1.0
---

Released on 2026-12-24 from commit 73fbf58, by the release run (run 010): a
fresh clone built from an empty folder, which passed the whole sign-off at the
release bars (SIGNOFF PASS, 31 checks passed, nothing pending) and every
project check, and whose hand-off timed within 0.61 ps of sign-off.

The block is the two-lane engine at 889 ps, with the RTL frozen at commit
1d6ed9c and the die at 199.638 x 166.590 um. It hands over the routed GDS, the
LEF abstract, Liberty views at SS, TT and FF, the scan-inserted netlist and
the SPEF that sign-off timed, self-contained SDCs for ``func`` and ``shift``,
and the north-edge pin file. The LEF, the SS and FF Liberty views, both SDCs
and the pin file are committed under ``views/`` and checked at every whole
run against a fresh build.

Closed in this release:

* Every target of the requirements, with the figures of the README's table.
* The stall, broadcast and covariance paths shown as single-cycle paths with
  no exception on them (run 007).
* A run from an empty folder that repeats the earlier pass, after the ECO's
  dependence on an earlier sign-off run was removed (run 007).
* Each project check seen to fail on a bad input, four of them as faults of
  the release run.

Open in this release:

* The estimate buffer's register file is signed off against a corrected copy
  of its abstract (run 003). The provider's macro must match it.
* The SRAM views are typical only, so every SRAM figure is an estimate, and
  ASAP7's one set of extraction rules serves the slow and fast corners alike.
* Six mutants survive; they are argued unreachable in the verification
  document, and the mutant bars pass (90% and 85%).
* The assertion of both resets is entered as an ``other`` crossing, taken on
  its reason and not verified by sign-off.
* The reciprocal square root meets the specified 0.04% (0.037% at worst); the
  model's test against 0.01% stays in as an expected failure.
* The layout adds 9,739 hold buffers, 7,499 of them on scan links, and the
  flow's own scan-shift timing reads the kit's clock-gate views, which leave
  most registers untimed in shift; sign-off times them all and passes.
  Recovering the buffers is later work.
* The Liberty views describe functional mode only.
