Macro clock gating of the 1.2 GHz grade: the ECO's development run
==================================================================

Release 1.4's 1.2 GHz grade draws 77.43 mW on the workload at TT, 66.45 mW of
it in the nine SRAMs (run 023), and about 35.5 mW of that is the macro views'
clock energy on 11 pins clocked in every cycle. This run puts the 1.125 GHz
grade's macro clock gating (run 027) on the grade's released layout, with the
same locked patch and the same ECO stage, and signs the result off with its
own configuration (``signoff/pmi_engine_1200_eco.toml``). The layout and the
sign-off come from commit a4b08dd.

The frozen start is run 023's final DEF. The routing stage, the hold ECO and
the gating stage now share their steps in ``flow/reroute.tcl``, so every
layout stage of both grades ran again on that commit. The rebuilt DEFs are
byte-identical to the released ones (1.2 GHz SHA-256 beginning 78e5fdfc,
1.125 GHz MD5 beginning 4dffa6af, and the 1.125 GHz ECO's d4bfd495), and the
1.125 GHz ECO's path reports and clock arrival dumps equal run 027's line for
line but for the build paths.

Measurement before the change
-----------------------------

``make GRADE=1200 macro_clock_power`` ran the workload at 833 ps with the
count at every macro clock pin and scaled each pin's power in run 023's power
run by its enabled share. The workload has no stall cycle, and the model
gives each macro's released figure within 0.001%:

.. code-block:: text

   Power window 0 to 47787.96 ns, 57368 core_clk cycles at 0.833 ns
   | u_cov_sb0/clk | 3.229 | 20480 | 0 | 0 | 57368 | 1.153 |
   | u_eig1/clk | 3.229 | 0 | 0 | 0 | 57368 | 0.000 |
   | u_est_buf/rclk | 3.229 | 25344 | 0 | 0 | 57368 | 1.427 |
   | all nine | | | | | 29.4 | 66.446 | 37.083 |
   | predicted after gating | 47.90 (+0.09 / -0.13) |
   PASS macro clock power: 77.43 mW now, 47.90 mW predicted after gating

The configuration's goals were set from this prediction before the ECO's
sign-off run, 2% each side (the record's tolerance): 46.9 to 48.9 mW in all
and 36.3 to 37.8 mW in the SRAMs.

The patched RTL was synthesized at 833 ps (56,267 cells, 13.4% SLVT) as
``files.synth``, and ``make GRADE=1200 VARIANT=eco gating_enable_cone`` found
no stall register in any of the 11 gate enables' cones of that netlist. The
RTL, the patch and the bench are those of release 1.5, so the checks on the
patched RTL alone (bench, coverage, mutants, the four-state reset check) do
not depend on the grade but for the bench's clock period. The ECO's sign-off
run ran every one of them again at 833 ps.

The ECO stage on the grade
--------------------------

``make GRADE=1200 VARIANT=eco`` runs ``flow/macro_gating.tcl`` on the
released database. It finds every macro clock buffer, enable net and
stall-free copy by query. At this grade synthesis merged the stall OR of the
three eigenvector RAMs' ``ce`` into an AO32 (two inputs tied to the stall),
which the 1.125 GHz grade does not have, so the stage now also takes AND-OR
and OR-AND cells apart; with the stall inactive that AO32 reduces to an AND3
of the access terms. The first run stopped on it:

.. code-block:: text

   Error: macro_gating.tcl, 309 invalid command name "NULL": a call before this one found nothing

With that change the stage removed the nine BUFx12 and added 11 gates, two
inverters and seven stall-free copies (three of them the AND3s), 20 cells,
and routed 44 nets again. The 1.125 GHz ECO gives the same DEF as before.
The hold round at the 8 ps margin found nothing to repair in either mode
(worst hold +9.10 ps):

.. code-block:: text

   enable formed u_eig0.u_macro/ce_in AO32x1_ASAP7_75t_L u_eig0_ce_copy_1 u_eig0_ce_copy_2 u_eig0_ce_copy_3 u_eig0_ce_copy_4
   stall-free copy _102589_ AO32x1_ASAP7_75t_L u_eig0_ce_copy_4 AND3x1_ASAP7_75t_L
   clock gates: 11, buffers removed: 9, enables formed: 6, cells added: 20
   nets rerouted: 44
   ECO cells new or resized: 0
   worst slack min 9.10

Gate sizes
----------

Each trial layout was extracted by sign-off (``signoff run ... --only
parasitics``), and ``make GRADE=1200 VARIANT=eco clock_compare`` timed every
clock sink of it and of the released layout at SS and FF, early and late.
The aim is 5 ps on all four edges of each macro clock pin. Moves are ECO
minus released, in ps (SS late, SS early, FF late, FF early):

.. list-table::
   :header-rows: 1
   :widths: 8 34 46 12

   * - Trial
     - Gates at the RAMs
     - Result
     - Pins over 5 ps
   * - 1
     - the 1.125 GHz sizes, ICGx8DC_SL at all seven
     - the banks -7.4 to -7.8 early at SS, ``u_eig2`` +8.4 late at FF
     - 7
   * - 2
     - a different size at each: 6.67DC_SL, 8DC_L, 5.33DC_SL and 6.67DC_L at
       the banks, 6.67DC_SL, 8DC_L and 8DC_SL at ``u_eig0`` to 2
     - 5.33DC_SL within 5 ps at ``u_cov_wb0``, the LVT gates up to +9.6 ps
       late at SS
     - 5
   * - 3
     - 5.33DC_SL at the banks, 6.67DC_SL at ``u_eig0``, 8DC_SL at ``u_eig1``
       and ``u_eig2``
     - the banks and ``u_eig0`` within 4.8 ps, ``u_eig1`` -5.23 early at SS
       and +6.52 late at FF, ``u_eig2`` +8.43 late at FF
     - 2
   * - 4
     - trial 3 with a plain ICGx5_SL at ``u_eig1``
     - ``u_eig1`` +15.2 late at SS, and ``u_eig0``, ``u_eig2`` and
       ``u_est_buf`` 3 to 4 ps earlier
     - 4

Trial 3 is the layout of this run:

.. code-block:: text

   u_cov_sb0.u_macro/clk        SSlate  +2.38 SSearly  -2.50 FFlate  +3.87 FFearly  -0.36
   u_cov_wb1.u_macro/clk        SSlate  +1.86 SSearly  -2.74 FFlate  +3.23 FFearly  -0.66
   u_eig0.u_macro/clk           SSlate  -0.13 SSearly  -4.79 FFlate  +4.20 FFearly  -0.53
   u_eig1.u_macro/clk           SSlate  +0.60 SSearly  -5.23 FFlate  +6.52 FFearly  +0.23  OVER
   u_eig2.u_macro/clk           SSlate  +2.24 SSearly  -4.24 FFlate  +8.43 FFearly  +1.29  OVER
   u_est_buf.u_macro/rclk       SSlate  -1.11 SSearly  -4.05 FFlate  +2.29 FFearly  -0.54
   u_iter.u_macro/wclk          SSlate  -0.78 SSearly  -1.85 FFlate  -0.22 FFearly  -0.95

Trial 4 shows the cause of the eigenvector RAMs' late FF edge. Their three
gates and ``u_est_buf``'s two hang on one feed buffer,
``clkbuf_1_0__f_core_clk_sram4127``. The DC gates' clock pins take 7.07 fF
against 2.59 fF for the plain ones, and the report of ``u_eig2``'s worst hold
path shows that buffer's load going from 21.9 to 42.7 fF and its output edge
at FF from 18.2 to 26.3 ps, which makes the gate 7.5 ps slower there than the
BUFx12 was. A plain gate at ``u_eig1`` took 4.5 fF off that net and its other
pins 3 to 4 ps earlier, but came out 15 ps late itself. ICGx8DC_SL is the
kit's fastest gate, so ``u_eig1`` and ``u_eig2`` stay over the aim, as in
1.5, in ``signoff/pending`` (``macro_clock_arrival_1200``). The four
attempts are enough to show that no gate choice closes it on this layout.

Apart from the macro pins no clock sink moved by more than 0.49 ps at SS and
0.29 ps at FF.

Macro pin timing
----------------

What must hold is the timing at each macro's pins on sign-off's parasitics.
``make GRADE=1200 VARIANT=eco macro_pin_compare`` times every signal pin of
the nine macros on both layouts, setup at SS and hold at FF in both modes, and
fails where an ECO pin falls under the released design's worst slack (+32.47
ps setup, +9.10 ps hold) or its own released slack where that was smaller. It
passed. Each macro's worst pin in func (shift gives the same hold figures):

=============  ===============================  ===============================  ================================  ================================
Macro          Input setup at SS                Input hold at FF                 Output setup at SS                Output hold at FF
=============  ===============================  ===============================  ================================  ================================
``u_cov_sb0``  +198.54 to +187.50               +18.53 to +14.69                 +70.55 to +68.18                  +162.14 to +161.78
``u_cov_sb1``  +153.28 to +150.98               +47.21 to +43.11                 +64.58 to +61.86                  +162.59 to +162.16
``u_cov_wb0``  +258.14 to +255.72               +15.25 to +12.05                 +104.22 to +102.27                +163.26 to +162.64
``u_cov_wb1``  +169.13 to +166.48               +38.06 to +34.82                 +106.53 to +104.69                +158.79 to +157.92
``u_eig0``     +273.28 to +263.35               +29.09 to +24.98                 +366.71 to +366.79                +186.91 to +186.37
``u_eig1``     +277.25 to +266.92               +24.67 to +18.23                 +356.96 to +356.23                +180.97 to +181.19
``u_eig2``     +257.62 to +248.28               +27.59 to +19.22                 +357.69 to +355.32                +195.25 to +196.53
``u_est_buf``  +197.75 to +194.16               +19.33 to +16.85                 +160.50 to +161.61                +180.79 to +180.41
``u_iter``     +241.32 to +238.78               +30.62 to +31.34                 +357.90 to +359.06                +136.54 to +135.12
=============  ===============================  ===============================  ================================  ================================

The eigenvector RAMs lose 4.1 to 8.4 ps of input hold, ``u_eig2`` the most,
as the plan expected. The lowest margin over a bound is +2.95 ps
(``u_cov_wb0``'s ``addr_in[3]`` hold, 12.05 ps against its own released
15.25 ps less the 3.2 ps move, bound 9.10 ps), so no delay cell was needed.
The same check on the 1.125 GHz ECO passes with a lowest margin of +3.49 ps
(``u_cov_wb0``, 10.94 ps against 7.45 ps), and it fails on a pin lowered under
its bound, on a missing mode or corner and on a cut file.

Sign-off
--------

The ECO configuration was run with ``--record`` on every check but
``rebuilt`` and ``faults``, which need the hand-off views:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 237 s
           note: placement: frozen.except allows 9 changes
   PASS  slack        45 of 45 items passed, 672 s
   PASS  bench        15 of 15 items passed, 1019 s
   PASS  power        4 of 4 items passed, 1496 s
   PASS  ir           2 of 2 items passed, 1934 s
   PASS  gatesim      22 of 22 items passed, 2928 s
   PASS  mutants      2 of 2 items passed, 2963 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL pmi_engine_1200_eco (not signed off): 29 passed; not applicable: antenna, levels, record; not run: rebuilt, faults

The measured power, 47.90 mW, equals the prediction. The path report gave 0
failures at SS and FF on both layouts:

.. code-block:: text

   Macro clock gate enables: 11 gates on 11 of 11 macro clock pins
   macro clock gate enable                                  173.5  u_cov_sb1_clk_gate/ENA
   Stall endpoints: 272 on this layout, 272 on the released layout, 0 gained, 0 lost

Before and after
----------------

Released is run 023's layout (its figures, which the frozen rebuild
repeats), ECO is this run. Power is on the workload at TT, slacks are
sign-off's, and the path classes come from the path report, setup at SS and
hold at FF.

==========================================  ======================  ======================
Figure                                      Released (run 023)      ECO (run 030)
==========================================  ======================  ======================
Workload power                              77.43 mW                47.90 mW
Of it in the SRAMs                          66.45 mW                37.07 mW
Clock network (macro clock pins aside)      1.964 mW                1.827 mW
Leakage                                     1.317 mW                1.317 mW
Static drop, VDD                            1.05% (7.34 mV)         0.53%
Static drop, VSS                            0.92%                   0.62% (4.34 mV)
Setup WNS, func at SS                       +32.5 ps                +32.5 ps
Setup WNS, shift at SS                      +3,631 ps               +3,631 ps
Hold WNS, func and shift at FF              +9.1, +9.1 ps           +9.1, +9.1 ps
Stall (780 pairs), setup at SS              +156.8 ps               +154.6 ps
Stall, hold at FF                           +12.9 ps                +12.9 ps
Stall endpoints                             272                     272
Iterate to the lanes (816), setup at SS     +357.9 ps               +359.1 ps
Iterate to the lanes, hold at FF            +136.5 ps               +135.1 ps
Bank reads (1,040), setup at SS             +64.6 ps                +61.9 ps
Bank reads, hold at FF                      +158.8 ps               +157.9 ps
``hold_in`` (6), setup at SS                +59.3 ps                +59.4 ps
``hold_in``, hold at FF                     +16.2 ps                +16.1 ps
Macro clock gate enables, setup at SS       no gates                +173.5 ps (``u_cov_sb1``)
Macro clock gate enables, hold at FF        no gates                +112.1 ps (``u_est_buf`` write)
Cells added, removed, resized, moved        n/a                     20, 9, 0, 0
Synthesized cells                           56,058                  56,258 (patched RTL)
Placed cells                                61,005                  61,016
Wire length                                 487,014 um              487,642 um
Vias                                        646,311                 646,614
Clock latency at SS                         248.2 ps                248.2 ps
Clock skew, ``core_clk`` at SS              40.9 ps                 40.9 ps
DRC, markers judged (68 windows)            0                       0
==========================================  ======================  ======================

Each macro's power from sign-off's power run, the fixed per-instance estimate
(4.27, 2.67 and 2.14 mW) left out:

=============  ===============  ============  =================
Macro          Released (mW)    ECO (mW)      ECO gates (mW)
=============  ===============  ============  =================
``u_cov_sb0``  3.480            1.400         0.011
``u_cov_sb1``  3.486            1.405         0.011
``u_cov_wb0``  3.386            0.517         0.005
``u_cov_wb1``  3.390            0.521         0.005
``u_eig0``     3.358            0.176         0.003
``u_eig1``     3.358            0.129         0.003
``u_eig2``     3.360            0.615         0.007
``u_est_buf``  6.635            1.647         0.011 (two gates)
``u_iter``     6.622            1.295         0.008 (two gates)
=============  ===============  ============  =================

The DRC windows of the change and the hand-off views are in runs 031 and 032.
What this run did not check: ``rebuilt`` and ``faults`` (run apart, below the
views), and the own checks on the final build other than the path report,
the clock comparison and the macro pin comparison, which the release run
repeats with the rest.
