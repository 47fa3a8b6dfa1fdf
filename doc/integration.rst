Integration notes
=================

These notes are for the chip integrator. ``pmi_engine`` is one flat ASAP7 block
that sits against the CSI stream switch on its north edge. What the pins do is
specified in the PMI engine interface specification. This page gives what the
integrator needs to place, clock, power, test and time the block. The flow
rebuilds every layout from a clean checkout.

From release 1.6 both grades are handed over with macro clock gating (the
specification's section Macro clock gating), a functional ECO on each grade's
base layout that keeps its outline, pins, ports and every placed cell but
the nine macro clock buffers. Release 1.7 mends four faults at the register
interface, so each grade's base layout is laid out again from the locked RTL
with that fix, the same ECO is made on it, and spare cells are placed on the
result (see Spare cells below). The hand-off layouts, their power and drop,
the spare clusters and the views in ``views/`` and ``views/1200/`` are those
of run 037. The macro clock arrivals against release 1.4 below were
measured on the layouts of release 1.6 (runs 027 and 030), as they say.

The block comes in two speed grades, 1.125 GHz and 1.2 GHz (``core_clk`` at
889 and 833 ps), built from the same RTL on the same outline, pins, macros and
scan chains (``make GRADE=1200`` builds the second in ``build/1200/``). Either
drops into the same place. The grades differ in the core clock, the stream
budgets, which keep their share of the cycle, and the SRAM power estimates
(the specification's speed grades). Figures of the 1.2 GHz grade come from
run 023 unless run 030 is named, and its views lie in ``views/1200/`` under
the same names.

The estimate buffer's register file (fakeregfile_128x64) is laid out and
signed off against a copy of its abstract whose M4 supply stripes stop
0.096 um from the edges, and the memory provider's macro must match that copy.
The shipped abstract puts them 0.024 um from the pins, which no route can reach
within the M4 spacing rules (run 003).

Outline and pins
----------------

The die is 199.638 x 166.590 um (33,257.7 um2, 1.20:1, long side north) and
the core 197.478 x 164.430 um, with its origin at 1.08, 1.08 um. The stream
switch abuts the north edge, which carries every stream pin and ``hold_in`` on
M5, in the order of the stream switch (``flow/pins_north.txt``). The west edge
carries APB, both clocks and resets and the scan ports on M4. The south and
east edges have no pins, so the DSP cluster and the memory subsystem can abut
them. Signals use M1 to M7 only; M8 and M9 are left to the modem's grid.

Each pin is a 0.024 um wide shape on its layer's track, flush with the die
edge. The table gives each run of pins in order along its edge, with the first
and last centre and the pitch.

.. include:: pin_table.inc

Clocks and budgets
------------------

==============  ==========  ==========  ==========================================
Clock           1.125 GHz   1.2 GHz     Relation
==============  ==========  ==========  ==========================================
``core_clk``    889 ps      833 ps      the engine; 10 ns in scan shift
``apb_clk``     5 ns        5 ns        asynchronous to ``core_clk``; 10 ns in
                                        scan shift
==============  ==========  ==========  ==========================================

Port budgets count from the mean clock arrival at the block's own registers
(clock gates and macros left out), so the integrator balances the top's clock
to that mean, not to the clock pin. The means are:

=========================  ==============================  ==============================  ==============================
Clock, grade (run)         SS                              TT                              FF
=========================  ==============================  ==============================  ==============================
``core_clk``, 1.125 (037)  237.5 ps                        174.1 ps                        138.9 ps
``core_clk``, 1.2 (037)    249.3 ps                        182.3 ps                        144.8 ps
``apb_clk``, 1.125 (037)   78.3 ps                         58.0 ps                         46.1 ps
``apb_clk``, 1.2 (037)     76.4 ps                         56.1 ps                         44.3 ps
=========================  ==============================  ==============================  ==============================

The core clock tree has 50.0 ps of skew (33.0 ps at 1.2 GHz), its port
registers arrive within 31.5 ps of the mean (21.3 ps), and the worst slew at
a register clock pin is 47.0 ps at TT (35.8 ps), against the flow's 60 ps
(run 037, sign-off's clock figures of the spare layouts). The SRAMs are clocked from one
level below the root buffer, through twins of that level's drivers, 20 to
45 ps (SS, on the layouts of release 1.6) ahead of the registers that write them, which covers most of their
input hold. Each macro clock pin then has a clock gate of its own where the
macro's buffer stood. The macro clock gating aimed to keep every macro clock
pin within 5 ps of the layout before it, at SS and FF, early and late (``make
clock_compare``). On run 037's layouts eight pins move by more than that at
1.125 GHz, the south banks and ``u_eig0`` early at SS by up to 8.01 ps and
``u_eig1`` and ``u_eig2`` late at FF by up to 8.62 ps, and six at 1.2 GHz, by
up to 6.79 ps (``u_cov_sb1`` late at FF). Every macro pin keeps its setup at
SS and hold at FF to the base grade's worst slack or its own base slack
(``make macro_pin_compare``). On the layouts of release 1.6 the pins moved by
up to 8.5 ps at 1.125 GHz (run 027) and 8.4 ps at 1.2 GHz (run 030).

===============================  ================  ================  ===============  ==========
Ports                            Input             Output            Clock            Load
===============================  ================  ================  ===============  ==========
``s_axis_*``                     400 ps (375 ps)   400 ps (375 ps)   ``core_clk``     4 fF
``m_axis_*``                     400 ps (375 ps)   356 ps (333.2)    ``core_clk``     4 fF
``hold_in``                      444 ps (416.5)                      ``core_clk``
``apb_p*``                       2.5 ns            2.5 ns            ``apb_clk``      10 fF
``scan_*`` of chains 0 to 7      30%               30%               ``core_clk``     10 fF
``scan_in[8]``, ``scan_out[8]``  30%               30%               ``apb_clk``      10 fF
===============================  ================  ================  ===============  ==========

The figures in parentheses are the 1.2 GHz grade's, 45, 50 and 40% of its
833 ps cycle, as the stream switch's budgets are of the 1.125 GHz cycle.

A budget is the delay outside the block, from the mean arrival, that the block
allows; the minimum input delay is 0 on every port. Inputs are timed with a
BUFx4_ASAP7_75t_L driver. ``core_rst_n`` and ``apb_rst_n`` are asynchronous:
their assertion has one period of the receiving clock and their release is
synchronized inside. In scan shift both clocks run at 10 ns and every port has
30% of the period.

``hold_in`` is not only a port register. The pin drives one port buffer
(BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_SL at 1.2 GHz), and the buffer feeds both
the register ``hold_q`` and the egress's load enable, because the egress may
load a new word only at an edge where ``hold_in`` is low. Its worst setup
slack is +111.3 ps at SS, into the enable of the egress output clock gate,
with the whole 444 ps input budget spent outside, and its worst hold slack is
+18.5 ps at FF, into the egress (run 037). In the 1.2 GHz grade the same paths
have +86.0 ps with 416.5 ps spent outside, and +15.4 ps. The switch's owner
must therefore meet the budget on ``hold_in`` as on any other input.

Resets
------

Each clock has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer in its own domain. Each must be held for at
least four cycles of its own clock, alone or together. ``s_axis_tready`` is
high at the third ``core_clk`` edge after ``core_rst_n`` rises, whatever
``hold_in`` was at the first two, and the setup phase of the first APB access
may be sampled at the third ``apb_clk`` edge after ``apb_rst_n`` rises. A core reset alone ends any report in flight. AXI4-Stream cannot abort a
transfer, so the stream switch must reset its ports to the engine together
with ``core_rst_n``. An APB reset alone returns the registers to their reset
values and leaves a report in flight running. In scan shift (``scan_mode`` at
1) the synchronizers are bypassed and the reset pins act directly.

Scan
----

With ``scan_mode`` and ``scan_en`` at 1 and both clocks at 10 ns, every
flip-flop but the six of the reset synchronizers and the 114 spare flops is on
one of nine chains.
``scan_en`` makes every scan flop take its scan input and holds every clock
gate open; ``scan_mode`` bypasses the reset synchronizers. In functional mode
both are held at 0 and ``scan_out`` has no function. The chains' order and
polarity are those of run 019:

=====  ================  =================  ============  =======  ========
Chain  Input             Output             Clock         Flops    Polarity
=====  ================  =================  ============  =======  ========
0-6    ``scan_in[k]``    ``scan_out[k]``    ``core_clk``  1,394    true
7      ``scan_in[7]``    ``scan_out[7]``    ``core_clk``  1,395    inverted
8      ``scan_in[8]``    ``scan_out[8]``    ``apb_clk``   113      inverted
=====  ================  =================  ============  =======  ========

A chain is "inverted" when an odd number of its links run through the scan
flops' inverting output, so that what leaves ``scan_out`` is the complement of
what was shifted in. The scan shift simulation (``make scan_sim``) shifts a
pattern through every chain of the final netlist and checks length and
polarity.

Power
-----

The supply pins are the M7 straps of ``VDD`` and ``VSS``, which run the full
height of the core: 18 of ``VDD`` and 19 of ``VSS``, each 0.544 um wide, every
10.8 um for each net, interleaved (the second table under the pins above gives
their places). The modem's M8 straps land on them.

On the sustained workload at TT, with macro clock gating:

=========  ==============  ===============  ==================  ======================
Grade      Power           Of it in SRAMs   Without the gates   Static drop, VDD, VSS
=========  ==============  ===============  ==================  ======================
1.125 GHz  44.95 mW        34.76 mW         72.61 mW            0.62%, 0.57%
1.2 GHz    48.25 mW        37.06 mW         77.77 mW            0.71%, 0.95%
=========  ==============  ===============  ==================  ======================

The figures are those of run 037: each grade's spare layout, and its base
layout for the column without the gates, as sign-off's power check measured
them. Each figure
with the gates was predicted before its ECO's sign-off from each macro clock
pin's enabled cycles in the workload (44.95 and 48.24 mW), and the SRAM
estimates scale with the clock. The spare cells add 1.2 and 1.3 uW of
leakage and nothing else. The drop is that of the block fed over
all its M7 pins, against a limit of 2% per rail. The drop through the modem's
M8 and M9 comes on top, so the chip's budget for the block's rails is this
share plus the grid's.

Every SRAM figure is an estimate, since the views are typical only, and the
saving of the macro clock gating rests on them in particular. Their clock
energy (1.345 pJ an edge) ignores the enable, so every idle edge that a gate
removes counts in full. A real SRAM charges less for an edge with its enable
low, so the saving on the real macros will be smaller, and the real figure
must be taken from the memory provider's views.

Spare cells
-----------

From release 1.7 the hand-off layouts carry 59 clusters of spare cells at
1.125 GHz and 64 at 1.2 GHz (the specification's section Spare cells), placed on the macro clock
gating layout with every other cell locked. Every register lies within
25 um of every cell of its nearest cluster. A spare's inputs are all on its
cluster's tie net ``spare_NN_low0`` and its outputs are open, so the spares
are off the clock tree and the scan chains and draw only leakage. Cells are
named ``spare_NN_<kind><index>`` and the picture marks each cluster by its
index.

.. image:: ../runs/spares.png
   :width: 100%
   :alt: Spare clusters of the 1.125 GHz layout

A logic fix found once the base layers are made is done in metal alone. It
may change the signal wires and vias on M1 to M7, taking spare inputs off the
tie net and connecting spare outputs, and it leaves every cell and every fill
cell where it is. The fix's sign-off configuration starts from the released
spare layout with a ``[frozen]`` table that keeps ``base_layers`` (the same
cells in the same places, fill too), ``ports``, ``pins``, ``pin_order`` and
``outline``. A spare input that a fix leaves unused stays on the tie net.

A spare flop must freeze under the stall like the registers whose state it
joins and stay in their clock domain. It takes its clock from their own clock
gate (the gated net in the tables below, or another net below the same gate),
or from its cluster's spare gate ``spare_NN_icg0``, whose clock pin then
takes an ungated ``core_clk`` net and whose enable must hold the stall low.
It never takes a macro gate's clock (``u_eig1``'s gate, for example, is
enabled in no cycle of the workload), and never a leaf only because it is
near, since the west side holds ``apb_clk`` and ``core_clk`` registers side by
side. Rows marked "beside apb_clk registers" have an ``apb_clk`` register
within 10 um. A spare gate's test enable takes ``scan_en``, as every other
gate's does, and a spare flop used by a fix joins no chain unless the fix
also restitches one.

.. include:: spare_table.inc

At 1.2 GHz the clusters lie elsewhere, since the cover works from that
grade's own layout:

.. include:: spare_table_1200.inc

Hand-off views
--------------

The block is handed over as the files below. ``make handoff_views`` builds the
committed views from the final layout, before the sign-off run, and
``make views`` copies them into ``views/``, where sign-off's ``rebuilt`` check
holds them equal to a fresh build. Each grade's views are built from its
spare layout (``make VARIANT=spare handoff_views``, in ``build/spare/`` and
``build/1200/spare/``) and compared by the spare layout's sign-off
configuration. After the whole sign-off run, ``make VARIANT=spare handoff``
adds the GDS, the netlist and the parasitics that sign-off timed to the
``handoff/`` folder, and it stops if that run read another layout.
``make check_handoff`` times the hand-off as an integrator would and compares
it with sign-off, and ``make check_views`` checks the views' pins and ports
against the pin plan and the netlist.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Mode
     - Corner
   * - ``pmi_engine.lef`` (committed)
     - LEF abstract, pins and obstructions
     - all
     - all
   * - ``pmi_engine_slow.lib`` (committed)
     - Liberty timing view
     - func
     - SS, 0.63 V, 100 C
   * - ``pmi_engine_fast.lib`` (committed)
     - Liberty timing view
     - func
     - FF, 0.77 V, 0 C
   * - ``pmi_engine_typ.lib`` (committed)
     - Liberty timing view
     - func
     - TT, 0.70 V, 25 C
   * - ``pmi_engine_shift_slow.lib``, ``_shift_typ``, ``_shift_fast`` (committed)
     - Liberty timing views
     - shift
     - SS, TT, FF, one file each
   * - ``pmi_engine_func_slow.sdc``, ``_typ``, ``_fast`` (committed)
     - constraints
     - func
     - SS, TT, FF, one file each
   * - ``pmi_engine_shift_slow.sdc``, ``_typ``, ``_fast`` (committed)
     - constraints
     - shift
     - SS, TT, FF, one file each
   * - ``pmi_engine_north_pins.txt`` (committed)
     - north pins with layer and centre
     - all
     - all
   * - ``pmi_engine.gds``
     - routed layout (the SRAMs as empty cells)
     - all
     - all
   * - ``pmi_engine.v``
     - scan-inserted netlist that sign-off timed
     - all
     - all
   * - ``pmi_engine_slow.spef``, ``_typ``, ``_fast``
     - parasitics that sign-off timed
     - all
     - one extraction serves every corner
   * - ``lib/asap7sc7p5t_SEQ_*.lib``
     - sequential cells for timing the netlist
     - all
     - SS, TT, FF

The project's constraints count each port budget from the mean clock arrival
at the block's registers, which they get from the sign-off command's helper in
the session at hand. Sign-off times each corner in a session of its own, so
the register nearest the mean differs from corner to corner. The hand-off SDCs
name that register instead, one SDC for each mode and corner
(``pmi_engine_MODE_CORNER.sdc``), each picked with only that corner's
libraries loaded, on the routed layout's parasitics. Use the SDC of the corner
being timed. The two modes name the same registers:

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - ``core_clk``
     - ``apb_clk``
   * - 1.125 GHz, SS
     - ``u_solver.w_im[1][9]$_DFF_P_/CLK``
     - ``u_regs.shadow_thresh[12]$_DFFE_PP_/CLK``
   * - 1.125 GHz, TT
     - ``g_lane[1].u_lane.ir_high[9]$_DFF_P_/CLK``
     - ``u_regs.status_copy[2]$_DFFE_PP_/CLK``
   * - 1.125 GHz, FF
     - ``u_solver.g_pair[2].stored_z_im[1][11]$_DFF_P_/CLK``
     - ``u_regs.status_copy[15]$_DFFE_PP_/CLK``
   * - 1.2 GHz, SS
     - ``u_solver.g_pair[10].stored_y_re[0][4]$_DFF_P_/CLK``
     - ``u_regs.shadow_thresh[18]$_DFFE_PP_/CLK``
   * - 1.2 GHz, TT
     - ``u_solver.g_pair[1].stored_y_re[1][23]$_DFF_P_/CLK``
     - ``u_regs.shadow_thresh[8]$_DFFE_PP_/CLK``
   * - 1.2 GHz, FF
     - ``u_solver.g_pair[1].stored_y_re[0][30]$_DFF_P_/CLK``
     - ``u_regs.status_copy[15]$_DFFE_PP_/CLK``

The 1.125 GHz rows are those of the macro clock gating layout (run 027).
Every budget is stated as ``-clock CLOCK -reference_pin`` that register's
clock pin, the clocks are propagated, and nothing is sourced. Times are in ps
and capacitances in fF, as in the ASAP7 libraries.

To time the block alone, read the kit's libraries with the sequential ones from
``lib/``, then the netlist, the corner's SPEF and the mode's SDC of that
corner, one corner a session, with the SDC's derates. The kit's own sequential
libraries make the clock gates' arc depend on their enables, so most registers
would go untimed in scan shift; the copies drop that condition. Timed this way
(run 019), every reference register equals sign-off's, and every worst slack of
each kind lies within 1 ps of sign-off's, in both modes at SS, TT and FF
(``make check_handoff``).

The Liberty views model the block as one cell for each mode at SS, TT and
FF. They are written from OpenSTA's timing of the routed netlist with that
corner's SPEF and the mode's hand-off SDC of that corner, with the budgets
counted from the clock ports and the analysis that sign-off uses
(``scripts/liberty_arcs.tcl``). Each arc is timed at every point of its
table: data slew and clock slew for the setup and hold checks, clock slew and
output load for clock to output, input slew and output load for the
combinational arcs from the resets. The indices are the ASAP7 cells' own (5
to 320 ps, 0.72 to 46.08 fF) with 28 and 56 ps and 4.07 and 8.15 fF added,
where the SDC's clock slews and loads lie, because the register clock latency
bends between 20, 40 and 80 ps of clock slew. Setup checks and late delays take late data
and early clock, hold checks and early delays the other way round, as in
OpenSTA's on-chip variation analysis with the SDC's derates. Clock to output
is timed with each data input at the slew that the SDC's driver gives it,
because the resets join the logic of the handshake outputs and their slew
moves those outputs' clock arcs. Each delay arc has its early values in a
second timing group with an ``sdf_cond``. The checks hold the block's own
derates; the delay arcs do not, so the top's derates apply to them as to any
cell. The clock pins carry the registers' earliest and latest clock arrival
(``min_clock_tree_path``, ``max_clock_tree_path``), the shortest period of
their register paths and a ``min_pulse_width`` group. Its high
(``rise_constraint``) and low (``fall_constraint``) tables give the pulse
that the port must have for the narrowest register pulse inside to meet its
own minimum. They are indexed by the slew of the closing edge and then of the
opening edge, because each edge's latency follows its own port slew and the
SDC's drivers give the two edges different slews.

Each arc is written so that a top which reads the view with the hand-off
SDC's own lines gets the netlist's slack: the value is the slack that the
netlist gives, set against the slack that such a top gives for an arc of 0 ps
and of 100 ps (``scripts/write_liberty.py`` and ``scripts/liberty_probe.tcl``).
Where the SDC bounds a path with ``set_max_delay -ignore_clock_latency`` (the
resets into both clocks in functional mode, and every crossing between the
clocks, such as ``core_rst_n`` into ``apb_clk`` registers in scan shift), the
netlist's slack leaves the clock latency out, and so does the arc: it holds
the data delay and the check without the capture clock's latency. No output
is launched by the other clock's registers, so every clock-to-output arc holds
its launch latency.
Keep these lines of the mode's hand-off SDC beside the view, as they stand:

* the ``set_max_delay -ignore_clock_latency`` lines from ``core_rst_n`` and
  ``apb_rst_n`` to each clock (functional mode), and the
  ``set_false_path -hold`` from them;
* the ``set_max_delay -ignore_clock_latency`` lines between the clocks in
  both directions, and the ``set_false_path -hold`` lines between them;
* the clocks, their uncertainty, the input and output delays and loads, and
  the derates.

Without the ``set_max_delay`` lines the crossing and reset arcs would be
timed as same-clock paths against the arc's latency-free value, which is
optimistic by the clock latency; with them, the top gets the block's own
slack. Budgets must be counted from the block's clock ports with the view, as
it holds no register to refer to: replace ``-reference_pin`` by the clock at
the block's pin.

``make check_handoff`` times every port, edge and clock of both modes at SS,
TT and FF twice in OpenSTA: on the routed netlist with sign-off's
parasitics, and on a top that holds only the view. It does so at the SDC's
slews and loads and again at one slew (30 ps, every input and clock) and one
load (8 fF) that lie between the tables' indices, and fails on any figure
more than 1 ps apart. It also compares each clock's narrowest high and low
pulse on the view's top with the netlist's, at the same bound. In run 024
none of the 16,986 port figures of either grade is more than 1 ps apart, and
the 48 pulse-width figures lie within 0.51 ps. 2,508 port figures of the
1.125 GHz grade are optimistic by up to 0.54 ps and 4,307 of the 1.2 GHz
grade's by up to 0.14 ps. In run 037 the 1.125 GHz views of the spare
layout have 0 of 16,986 port figures more than 1 ps apart, 6,809 optimistic
by up to 0.20 ps, and pulse-width figures within 0.32 ps. The 1.2 GHz views have 0 figures more than 1 ps apart, 2,370 optimistic by
up to 0.18 ps, and pulse-width figures within 0.50 ps.

The pulse-width figures lie 2.6 ps from sign-off's, because sign-off keeps the
SDC's driving cell (BUFx4_ASAP7_75t_L) on the clock ports, while the views and
their check drive the clock ports at their drivers' slews alone. We measured
this in OpenSTA on the 1.125 GHz hand-off of release 1.4 at SS in functional
mode, with the same libraries, parasitics and derates, reading the hand-off SDC
once as written and once with its driving cells replaced by those slews. At the
same port slews (47.5 ps rising and 39.9 ps falling, early), the driving cell
delays the early rising edge at ``u_regs.stat_hold[0]$_DFFE_PP_/CLK`` by
13.51 ps and the falling edge by 10.95 ps, so the narrowest low pulse of
``core_clk`` gains 2.56 ps, from 369.63 to 372.19 ps of slack, which is
sign-off's figure. The narrowest high pulse moves the other way, from 383.61 to
381.02 ps at ``u_solver.inner_term_re[29]$_DFF_P_/CLK``, as in sign-off, so
the views' high-pulse tables are 2.59 ps optimistic against sign-off, although
they lie within 0.51 ps of the netlist as the check times it.

The 1.2 GHz grade's views are the same files in ``views/1200/``, built by
``make GRADE=1200 VARIANT=spare handoff_views``. Its LEF has the same header and pins as the
1.125 GHz grade's, line for line, and differs only in the obstructions of its
own routing, and its north pin file is identical. Its SDCs differ in the grade
lines at their head (the period and the stream budgets) and in the reference
registers, which are its own layout's.
