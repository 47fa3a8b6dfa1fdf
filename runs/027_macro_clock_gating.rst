Macro clock gating: the ECO's development run
=============================================

Release 1.4 draws 72.56 mW on the workload at TT, 62.31 mW of it in the nine
SRAMs (run 019). 27.5 mW of the SRAMs' share is the fixed per-instance
estimate, and nearly all the rest is the macro views' clock energy, charged on
every edge of the 11 macro clock pins whether or not the macro is accessed.
This run puts a clock gate on each of those pins as a functional ECO on run
019's routed database and signs the result off with its own configuration
(``signoff/pmi_engine_eco.toml``). The layout came from the ECO stage at
commit efcbb3a and the synthesized patch from commit bc7c015.

The released layout's configuration, which now compares no views, was signed
off again on the released layout and still passes with run 019's figures:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pmi_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Measurement before the change
-----------------------------

``make macro_clock_power`` counted, in the workload, the cycles in which each
pin's future gate enable is high (``ce`` for a RAM, ``ren`` before the stall
OR or ``wen_in`` for a register file), the stall cycles, and the cycles with
both. It then scaled each pin's clock power from the frozen layout's power
run by its enabled share:

.. code-block:: text

   Power window 0 to 50981.038 ns, 57346 core_clk cycles at 0.889 ns

===================  ==========  =======  =====  ====  ======  =================
Pin                  Now (mW)    Enabled  Stall  Both  Cycles  Predicted (mW)
===================  ==========  =======  =====  ====  ======  =================
``u_cov_sb0/clk``    3.026       20,480   0      0     57,346  1.081
``u_cov_sb1/clk``    3.026       20,480   0      0     57,346  1.081
``u_cov_wb0/clk``    3.026       6,400    0      0     57,346  0.338
``u_cov_wb1/clk``    3.026       6,400    0      0     57,346  0.338
``u_eig0/clk``       3.026       832      0      0     57,346  0.044
``u_eig1/clk``       3.026       0        0      0     57,346  0.000
``u_eig2/clk``       3.026       8,608    0      0     57,346  0.454
``u_est_buf/rclk``   3.026       25,344   0      0     57,346  1.337
``u_est_buf/wclk``   3.026       768      0      0     57,346  0.041
``u_iter/rclk``      3.026       19,456   0      0     57,346  1.027
``u_iter/wclk``      3.026       640      0      0     57,346  0.034
===================  ==========  =======  =====  ====  ======  =================

The workload drives no stall, so the stall column is empty, and it never
enables ``u_eig1``. The model reproduces each macro's released
figure within 0.001%, and the prediction came out as follows:

.. code-block:: text

   | macro clock pins now | 33.284 |
   | macro clock pins after gating | 5.773 |
   | clock gates | 0.0389 |
   | macro clock buffers removed | -0.1744 |
   | predicted after gating | 44.91 (+0.08 / -0.14) |
   PASS macro clock power: 72.56 mW now, 44.91 mW predicted after gating

The gates were counted as ICGx8DC_ASAP7_75t_L, the size of the final RAM
gates, and the tolerance spans ICGx4 to ICGx8DC. The ECO
configuration's goals were set from this prediction before its sign-off run:
``power_mw`` from 44.0 to 45.8 mW and ``macro_power_mw`` from 34.1 to 35.5 mW
(44.9 and 34.8 mW, 2% each side). The 2% is the record's tolerance, and it
covers what the model leaves out, such as the rerouted wires and any hold
repair. Sign-off then measured 44.90 mW and 34.79 mW.

The ECO stage
-------------

``flow/macro_gating.tcl`` reads the released database, replaces each macro's
BUFx12 clock buffer by a gate at the buffer's place (two gates for a register
file, one a pin), takes each enable from its net, locks every other cell
around legalization, reroutes the touched nets and then runs the released
ECO's hold repair in shift and func at the 8 ps margin:

.. code-block:: text

   clock gate u_eig0_clk_gate u_eig0.u_macro/clk clknet_1_1__f_core_clk_sram4146 u_eig0_ce scan_en_tree_0_501_net
   clock buffer removed u_eig0_u_macro_clk4152 BUFx12_ASAP7_75t_L u_eig0.u_macro
   enable formed u_cov_sb0.u_macro/ce_in NAND2x1_ASAP7_75t_L u_cov_sb0_ce_inverter
   stall-free copy _088467_ NOR2x1_ASAP7_75t_L u_iter_wen_copy_7 INVx1_ASAP7_75t_L
   clock gates: 11, buffers removed: 9, enables formed: 6, cells added: 23
   nets rerouted: 47
   routing markers: 0

Where synthesis had kept ``ce`` only inverted, ahead of the NAND that forms
the stall OR, the gate takes it through an inverter (``u_cov_sb0``,
``u_cov_sb1`` and the three eigenvector RAMs). In the first layouts the
enables of the eigenvector RAMs and of ``u_iter``'s write still held the
stall, because the solver masks those writes with it, so the stall would
have gained gate enables as endpoints. The stage now copies the cells between
the stall and each such enable with the stall at its inactive value and
reduces them by their constant inputs. That gives seven copies (four for
``u_eig0``, one each for ``u_eig1``, ``u_eig2`` and ``u_iter``'s write). The
patched RTL takes the same enables before the stall mask, and its
synthesized netlist has no stall register in any gate's enable cone:

.. code-block:: text

   macro clock gates: 11, with a stall register in the enable cone: 0
   GATE ENABLE CONE PASS

The gates were sized by the flow's extraction so that each macro clock pin's
late arrival at SS and early arrival at FF stay within 5 ps of the released
layout's. Each line below gives the pin, the late arrival before and after at
SS and its move, the early arrival before and after at FF and its move, and
the pin's slew (ps). Three sizes were tried at the RAMs:

==============================  ==============================  =========================
Gates at the RAMs               Late move at SS, seven RAMs     Outcome
==============================  ==============================  =========================
ICGx5_ASAP7_75t_L               +16.1 to +17.8 ps               too slow
ICGx6p67DC_ASAP7_75t_L          +8.1 to +14.7 ps                too slow
ICGx8DC_ASAP7_75t_SL            -2.4 to +3.6 ps                 kept
==============================  ==============================  =========================

.. code-block:: text

   macro clock arrival u_cov_sb0.u_macro/clk	181.7	199.5	+17.8	93.6	100.5	+6.9	52.9
   macro clock arrival u_eig2.u_macro/clk	192.8	207.5	+14.7	101.2	105.3	+4.1	39.5
   macro clock arrival u_eig2.u_macro/clk	192.8	196.4	+3.6	101.2	102.3	+1.1	30.3

The lines are from the first, second and final stage. The SLVT gate of the
DC type is faster than the BUFx12 at the RAM's pin, which pays for its
heavier clock pin on the parent net. The register files keep smaller gates
(ICGx5_ASAP7_75t_SL at ``u_est_buf``, ICGx4_ASAP7_75t_SL at ``u_iter``), since
their BUFx12 drove both pins. In the final stage every macro clock pin lies
within 3.6 ps of the released arrival on both edges, and the pin slews are 30
to 54 ps. The hold repair found no endpoint under the 8 ps margin in either
mode:

.. code-block:: text

   ECO cells new or resized: 0
   ECO nets rerouted: 0
   worst slack max 27.45
   worst slack min 8.20

Sign-off
--------

The ECO configuration was run with ``--record`` on every check but
``rebuilt`` and ``faults``, which were run apart on the same build. Together
every check passed, with every limit unchanged:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 193 s
           note: placement: frozen.except allows 9 changes
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  slack        45 of 45 items passed, 333 s
   PASS  bench        15 of 15 items passed, 665 s
   PASS  power        4 of 4 items passed, 672 s
           pass total: 44.9 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 868 s
   PASS  gatesim      22 of 22 items passed, 2295 s
   PASS  mutants      2 of 2 items passed, 2457 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL pmi_engine_eco (not signed off): 29 passed; not applicable: antenna, levels, record; not run: rebuilt, faults

   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  faults       5 of 5 items passed, 543 s
           pass macro_gate_write_enable: caught by bench:run/test=workload: BENCH FAIL 6 errors, first: case workload report 0 word 0: expected 0000000020796a36 tlast 0, got 0000000020709810 tlast 0, ...
           note: 3 faults are planted only at a release

The frozen check counts the ECO's change against run 019's DEF as
``cells_added=23 cells_removed=9 cells_resized=0 cells_moved=0
nets_rerouted=53``, while the stage itself reports 47 rerouted nets. The
path report gave 0 failures
at SS and FF on both layouts, and the stall keeps its endpoints:

.. code-block:: text

   Macro clock gate enables: 11 gates on 11 of 11 macro clock pins
   macro clock gate enable                                  199.0  u_cov_sb1_clk_gate/ENA
   Stall endpoints: 272 on this layout, 272 on the released layout, 0 gained, 0 lost

Before and after
----------------

Frozen is the released layout (run 019's figures, which the frozen rebuild
repeats), ECO is this run. Power is on the workload at TT. Slacks are from
sign-off, and the path classes from the path report, setup at SS and hold at
FF.

==========================================  ======================  ======================
Figure                                      Frozen (run 019)        ECO (run 027)
==========================================  ======================  ======================
Workload power                              72.56 mW                44.90 mW
Of it in the SRAMs                          62.31 mW                34.79 mW
Clock network (macro clock pins aside)      1.892 mW                1.765 mW
Leakage                                     1.303 mW                1.303 mW
Static drop, VDD                            0.98% (6.88 mV)         0.44% (3.07 mV)
Static drop, VSS                            0.86% (6.05 mV)         0.42% (2.91 mV)
Setup WNS, func at SS                       +32.1 ps                +32.1 ps
Setup WNS, shift at SS                      +3,573 ps               +3,573 ps
Hold WNS, func at FF                        +7.4 ps                 +7.4 ps
Hold WNS, shift at FF                       +7.4 ps                 +7.4 ps
Stall (780 pairs), setup at SS              +156.5 ps               +151.4 ps
Stall, hold at FF                           +17.1 ps                +17.1 ps
Stall endpoints                             272                     272
Iterate to the lanes (816), setup at SS     +436.0 ps               +437.6 ps
Iterate to the lanes, hold at FF            +136.8 ps               +135.3 ps
Bank reads (1,040), setup at SS             +78.7 ps                +79.4 ps
Bank reads, hold at FF                      +164.1 ps               +161.9 ps
``hold_in`` (6), setup at SS                +34.1 ps                +34.1 ps
``hold_in``, hold at FF                     +18.0 ps                +17.9 ps
Macro clock gate enables, setup at SS       no gates                +199.0 ps (``u_cov_sb1``)
Macro clock gate enables, hold at FF        no gates                +102.6 ps (``u_eig0``)
Cells added, removed, resized, moved        n/a                     23, 9, 0, 0
Nets rerouted (frozen check)                n/a                     53
Synthesized cells                           55,399                  56,521 (patched RTL)
Placed cells                                60,352                  60,366
SLVT share                                  5,872 (9.7%)            5,883 (9.7%)
Cell and macro area                         17,885 um2              17,890 um2
Wire length                                 480,527 um              481,090 um
Vias                                        640,090                 640,342
Clock latency at SS                         248.3 ps                248.4 ps
Clock skew, ``core_clk`` at SS              45.7 ps                 45.8 ps
Port skew                                   23.5 ps                 23.5 ps
Clock pin slew at TT                        45.2 ps                 45.2 ps
DRC, markers judged (68 windows)            0                       0
DRC, windows of the change checked          n/a                     71 of 78 (run 028)
==========================================  ======================  ======================

The SLVT count of the ECO layout is ``scripts/check_vt_share.py`` on its
final DEF (``PASS SLVT 5883 of 60366 cells, 9.7%``), the 11 SLVT gates more
than release 1.4's. The macro clock pins' own energy is counted in the SRAMs'
figure, not in the clock network's. The released layout's worst drop was at
``u_iter.u_macro``, whose power fell from 6.21 to 1.22 mW. The ECO's worst
drop is at (67.4, 15.9) um, beside the registers of ``g_lane[1]``.

Each macro's power from sign-off's power run, with the fixed per-instance
estimate (4 mW a covariance bank, 2.5 mW an eigenvector RAM, 2 mW a register
file) left out, since it does not change:

=============  =============  ============  =================
Macro          Frozen (mW)    ECO (mW)      ECO gates (mW)
=============  =============  ============  =================
``u_cov_sb0``  3.266          1.317         0.010
``u_cov_sb1``  3.276          1.327         0.010
``u_cov_wb0``  3.180          0.491         0.005
``u_cov_wb1``  3.184          0.496         0.005
``u_eig0``     3.155          0.173         0.004
``u_eig1``     3.155          0.129         0.003
``u_eig2``     3.156          0.584         0.007
``u_est_buf``  6.227          1.553         0.010 (two gates)
``u_iter``     6.214          1.223         0.007 (two gates)
=============  =============  ============  =================

Each macro's worst input hold slack at FF is the same in func and shift, and
the table gives func. Every macro keeps more than the 8 ps margin. The
eigenvector RAMs lost the most (7.4 ps at ``u_eig2``), in line with their
clock's later arrival at FF:

=============  ==============================  ==============================  =========================
Macro          Frozen, worst pin (ps)          ECO, worst pin (ps)             Pins under 20 ps
=============  ==============================  ==============================  =========================
``u_cov_sb0``  19.36 (``addr_in[2]``)          16.92 (``addr_in[2]``)          4, then 7
``u_cov_sb1``  39.71 (``wd_in[67]``)           36.95 (``wd_in[67]``)           0, then 0
``u_cov_wb0``  12.30 (``addr_in[5]``)          10.95 (``addr_in[3]``)          5, then 6
``u_cov_wb1``  39.10 (``wd_in[67]``)           38.36 (``wd_in[67]``)           0, then 0
``u_eig0``     23.11 (``we_in``)               17.93 (``we_in``)               0, then 4
``u_eig1``     25.65 (``addr_in[5]``)          19.86 (``addr_in[5]``)          0, then 1
``u_eig2``     32.21 (``addr_in[1]``)          24.80 (``addr_in[1]``)          0, then 0
``u_est_buf``  21.74 (``waddr_in[1]``)         19.99 (``waddr_in[1]``)         0, then 1
``u_iter``     40.61 (``wen_in``)              44.69 (``wen_in``)              0, then 0
=============  ==============================  ==============================  =========================

Clock arrivals
--------------

``make clock_compare`` timed every clock sink of both layouts at SS and FF on
sign-off's parasitics, with both derated edges. The 11 gates' clock pins are
the only new sinks. Apart from the macro pins no sink moved by more than
1.06 ps at SS and 0.56 ps at FF. The macro pins moved further than the flow's
extraction had shown:

.. code-block:: text

   SS  -6.98    -3.05    -6.98  macro      u_cov_sb0.u_macro/clk
   SS  -6.62    -3.21    -6.62  macro      u_cov_wb0.u_macro/clk
   SS  -5.91    -2.18    -5.91  macro      u_cov_wb1.u_macro/clk
   FF  +8.53    +8.53    +1.16  macro      u_eig2.u_macro/clk
   FF  +7.06    +7.06    +0.26  macro      u_eig0.u_macro/clk
   FF  +6.77    +6.77    +0.15  macro      u_eig1.u_macro/clk

The columns are the larger move, the late and the early move (ps). The south
banks' early arrival at SS came 7.0 ps early and the eigenvector RAMs' late
arrival at FF 8.5 ps late, while the eigenvector RAMs' early arrival at SS
moved -4.5 ps. That spread of 11.6 ps on one pin is more than the 10 ps
window, so no single gate size meets 5 ps on all four edges. The report of
this run was written before the comparison learnt to read the open items,
and it ends in ``clock arrivals: FAIL, 6 failures``. The current script, run
again on the same arrival dumps with ``signoff/pending``, gives:

.. code-block:: text

   clock arrivals: OPEN, 6 macro pin moves over 5 ps, listed in signoff/pending as macro_clock_arrival; largest moves SS -6.98 ps at u_cov_sb0.u_macro/clk, macro pins -6.98 ps; FF +8.53 ps at u_eig2.u_macro/clk, macro pins +8.53 ps

The miss stays in ``signoff/pending`` (``macro_clock_arrival``). Sign-off's
setup and hold still pass with the released figures, and every macro input
keeps the margin shown above.

Own checks and the views
------------------------

After the sign-off run, the ECO layout's own checks were run one at a time:
``make VARIANT=eco scan_sim`` on the ECO netlist, ``check_views`` and both
parts of ``check_handoff`` (the first attempt at the latter stopped because
the hand-off collection took the frozen start, a DEF of the same name, for the
signed-off layout; it now matches by path first):

.. code-block:: text

   SCAN PASS: 9 chains
   PASS views in views: 370 ports, 265 north and 105 west pins, Liberty slow typ fast shift_slow shift_typ shift_fast, 6 SDCs, clocks apb_clk core_clk; 0 failed
   PASS hand-off timing against sign-off: 0 gaps over 1.0 ps or unread figures
   PASS pulse width against the netlist: 48 figures compared, 0 over 1.0 ps, largest gap 0.51 ps
   PASS Liberty port arcs against the netlist: 16986 figures compared, 0 over 1.0 ps or unread, 2500 optimistic by up to +0.54 ps

The views' LEF header, all 372 pin blocks and the north pin file equal
release 1.4's. The optimistic port figures (2,500, up to +0.54 ps) stay in
``signoff/pending`` (``views_optimism``) with their measured cause.

The 1.2 GHz grade
-----------------

Nothing that the 1.2 GHz grade reads changed. ``make GRADE=1200`` on its final
GDS and views ran no stage, because every stamp matched. Its final DEF has
sha256 beginning 78e5fdfc, as in run 023, and ``signoff run
signoff/pmi_engine_1200.toml --only rebuilt`` passed 14 of 14, so its
committed views were not rebuilt.

Not done or failed
------------------

* Six macro clock pins move by more than 5 ps at SS or FF on sign-off's
  parasitics after three gate sizes (listed as ``macro_clock_arrival``).
* The sign-off run was a development run. ``rebuilt`` and ``faults`` ran
  apart, and the three faults planted only at a release (``moved_start_cell``,
  ``slvt_overshare`` and ``crossed_chains``) were not planted here.
* DRC judged the 68 windows of one draw. The windows of the change are left
  to the DRC runs of run 028.
* The saving rests on the estimate SRAM views, whose clock energy ignores the
  enable.
