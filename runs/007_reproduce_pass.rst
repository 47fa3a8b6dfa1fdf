Reproducing the pass from an empty build folder
===============================================

Run 006 wrote ``runs/signoff.csv`` itself, so its ``record`` check compared
nothing. This run repeats it: ``make signoff NUM_THREADS=8`` without
``--record``, on commit 1dc128c (run 006's layout with the outline goals added
to the limits), in a fresh clone whose ``build/`` was an empty folder. The
whole run took 24 min 35 s of wall time (about 4 h 10 min of CPU, 9.0 GB peak
memory). The layout stages took under 4 minutes of it, the sign-off run about
21.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
   SIGNOFF FAIL pmi_engine (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS SLVT 6514 of 70129 cells, 9.3% (at most 28%); LVT 63615, RVT 0
   SCAN PASS: 9 chains
   XCHECK PASS 39224 core cycles checked, 6 words

The one failure is the new ``die_aspect`` figure of the outline goal, which
``runs/signoff.csv`` can't hold until a run records it. ``lock`` was not
applicable in that clone, which had no locked copy beside it to compare with;
CI compares it. Every own check passed. The figures that ``record`` compares
all lie within 0.2% of run 006's:

========================  ============  ============  =======
Figure                    Run 006       Run 007       Change
========================  ============  ============  =======
setup slack, SS           +37.439 ps    +37.440 ps    0.00%
hold slack, FF            +10.558 ps    +10.558 ps    0.00%
cell area                 10,466.3 um2  10,446.3 um2  -0.19%
wire length               502,013 um    501,374 um    -0.13%
power, workload           72.851 mW     72.844 mW     -0.01%
report cycles             56,984        56,984        0
die area                  33,257.7 um2  33,257.7 um2  0
die aspect                (not kept)    1.198         in 1.15 to 1.25
========================  ============  ============  =======

What moved. The placed cells fell from 70,398 to 70,129. The layout of run 006
was built in a folder that still held the sign-off parasitics of run 005, and
the first ECO pass (shift mode) read sign-off's SPEF whenever a sign-off run
had left one. From an empty folder it extracted its own wires instead, and
inserted 286 cells in place of 555. So the layout depended on the folder's
history, not only on committed files. Since commit d5b07a2 both ECO passes
extract the wires that they repair. The ECO rebuilt in the main folder after
that change gave this run's DEF and netlist byte for byte, so run 007's layout
is what the flow now builds from a clean checkout. The thread count is pinned
by ``NUM_THREADS`` and stamped into every stage, and no stage reads a random
seed.

Single-cycle paths
------------------

``make path_report`` times the final database on sign-off's parasitics, one
corner a session, and lists the worst path from each start point to every
endpoint it reaches. It fails when a start and end pair is not a single-cycle
``core_clk`` check, or when any exception in force names cells, pins or nets.
With ``set_multicycle_path 2 -setup`` added from ``hold_q`` to one solver clock
gate, it reported ``780 start and end pairs, 779 single-cycle core_clk checks,
1 shaped by an exception`` and failed, as it should.

==========================================  =====  ==========  ==========
From, to                                    Pairs  Setup, SS   Hold, FF
==========================================  =====  ==========  ==========
stall flops, to 80 clock gate enables       780    +269.1 ps   +124.6 ps
stall flops, to the nine macros' pins              +244.2 ps   +30.4 ps
stall flops, to the wrappers' registers            +295.4 ps
``u_iter`` read, to the lanes' broadcast    816    +239.5 ps
``u_iter`` read, anywhere                          +239.5 ps   +187.2 ps
covariance banks, to the lanes' operands    1,040  +79.1 ps
covariance banks, anywhere                         +65.4 ps    +202.3 ps
``hold_in``                                 6      +109.8 ps   +20.9 ps
==========================================  =====  ==========  ==========

Every pair in every class is a single-cycle ``core_clk`` check with no
exception. The constraints in force hold seven exceptions, all from the reset
ports or between the two clocks:

.. code-block:: text

   set_max_delay -ignore_clock_latency -from [get_clocks {apb_clk}] -to [get_clocks {core_clk}] 889.0000
   set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {apb_clk}] 889.0000
   set_max_delay -ignore_clock_latency -from [list [get_ports {apb_rst_n}] [get_ports {core_rst_n}]] -to [get_clocks {apb_clk}] 5000.0000
   set_max_delay -ignore_clock_latency -from [list [get_ports {apb_rst_n}] [get_ports {core_rst_n}]] -to [get_clocks {core_clk}] 889.0000
   set_false_path -hold -from [get_clocks {apb_clk}] -to [get_clocks {core_clk}]
   set_false_path -hold -from [get_clocks {core_clk}] -to [get_clocks {apb_clk}]
   set_false_path -hold -from [list [get_ports {apb_rst_n}] [get_ports {core_rst_n}]]

The one clock gate that the stall does not reach is ``u_egress.u_out_gate``,
the egress output word, which loads on ``hold_in`` and ``m_axis_tready``
directly. The worst broadcast path, trimmed:

.. code-block:: text

   Startpoint: u_iter.u_macro (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: g_lane[0].u_lane.b_im[2]$_DFF_P_
    286.1 ^ u_iter.u_macro/rclk (fakeregfile_64x64)
    525.9 v u_iter.u_macro/rdata_out[14] (fakeregfile_64x64)
    625.4 v _065509_/Y (AO32x1_ASAP7_75t_L)
    693.8 v _086146_/Y (OR5x1_ASAP7_75t_L)
    754.1 ^ rebuffer4487/Y (INVx1_ASAP7_75t_SL)
    822.7 v rebuffer4488/Y (INVx1_ASAP7_75t_SL)
    823.2 v g_lane[0].u_lane.b_im[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1062.7   data required time (capture at 889.0 ps, 1105.8 at the clock pin)
    239.5   slack (MET)

The solver's turnaround is reported by every testbench run after every report:
the worst ``PERF.TURN_MAX`` over the 96 reports of the 11 runs of sign-off's
bench is 81 cycles (``make turnaround``), against 128. The one-step report of
``threshold`` has none to count.

Worst paths
-----------

From sign-off's timing reports (``make timing_excerpt``):

.. code-block:: text

   func, SS, setup
        37.4  core_clk  u_beam_fit.insert_power[3] -> u_beam_fit.u_select.place_above[0]
        42.2  core_clk  u_solver.b_im[1][2] -> u_solver.g_element[1].u_ii.partial[0][31]
        42.2  core_clk  u_solver.b_im[1][2] -> u_solver.g_element[1].u_ii.partial[0][32]
        42.9  core_clk  u_solver.b_im[1][2] -> u_solver.g_element[1].u_ii.partial[0][23]
        43.4  core_clk  u_solver.b_im[1][2] -> u_solver.g_element[1].u_ii.partial[0][27]
   func, FF, hold
        10.6  apb_clk   apb_pwdata[1] (input) -> u_regs.thresh[1]
        10.8  apb_clk   apb_pwdata[5] (input) -> u_regs.thresh[5]
        10.8  apb_clk   apb_pwdata[2] (input) -> u_regs.thresh[2]
        11.0  core_clk  u_solver.g_x[13].stored[1] -> u_solver.g_x[13].stored[46]
        11.1  apb_clk   apb_pwdata[7] (input) -> u_regs.thresh[7]
   shift, SS, setup
      3608.9  core_clk  core_rst_n (input) -> m_axis_tvalid (output)
   shift, FF, hold
        10.6  apb_clk   apb_pwdata[1] (input) -> u_regs.thresh[1]

* Setup in ``func``. The worst path is the beam list's insertion compare: 20
  AO332 and OA332 cells in a ripple chain, all LVT, from ``insert_power`` to
  ``place_above``. Next we would move that chain to SLVT (the block uses 9.3%
  of its 28% share) or ask synthesis for a parallel-prefix compare. The next
  four are the first partial-product stage of the solver's inner-product
  multiplier, a chain of eight full adders, where the same swap would be the
  first step.
* Hold in ``func``. The APB write data into ``THRESH`` have 0 ps of minimum
  input delay against the mean arrival of ``apb_clk``, and the solver path is a
  scan link from one flop's QN straight into the next one's SI. Both end at the
  ECO's hold margin of 10 ps, which is what limits them: a larger margin buys
  slack with more buffers.
* ``shift``. Setup has 3.6 ns to spare at 10 ns: the worst path is a reset
  pin, which acts directly in shift mode, through the egress clear to
  ``m_axis_tvalid``. Hold is the same APB path as in ``func``, because shift
  keeps the same minimum budgets.

``hold_in``
-----------

The pin drives one port buffer, ``input3582`` (BUFx2_ASAP7_75t_L), so the
stream switch sees 0.38 to 0.52 fF of pin and 0.10 fF of wire at SS (0.47 to
0.60 fF of pin at FF). The buffer drives two gates: the egress's load enable
(its output clock gate, ``out_valid`` and the read pointer) and the D input of
``hold_q``. The worst setup slack from the pin is +109.8 ps at SS, into the
enable of ``u_egress.u_out_gate``, with the whole 444 ps input budget used; the
worst hold slack is +20.9 ps at FF, into ``hold_q``.

Cells added by the layout
-------------------------

``scripts/count_added_cells.py`` counts the cells of each stage's DEF against
the one before, by cause, and stops when the counts don't add up. Synthesis
gives 55,399 standard cells and the final layout holds 75,176 without fill
(70,129 in sign-off's count, which leaves out the 5,047 taps and end caps).

==========================================  ======
Cause                                       Cells
==========================================  ======
taps and end caps (floorplan)               5,047
port buffers (placement)                    354
design repair, slew, capacitance, wire      26
tie cells, one per load (placement)         227
clock tree                                  707
macro clock buffers and gated leaves        13
hold repair                                 9,739
setup repair, added                         4,651
setup repair, removed                       -1,524
scan enable tree and scan-out buffers       537
total added                                 19,777
==========================================  ======

The hold buffers are mostly scan paths: 7,499 of the 9,739 feed only SI pins,
nearly all straight from the previous flop's QN, on 5,514 of the 11,266 chain
links. We stitch the chains by location, so neighbours usually hang under
different clock gates, and after pessimism removal their clocks arrive about
12 ps apart (20 ps at the 90th percentile). Against the flop's 30 ps of
clock-to-output stand 8 ps of hold uncertainty, about 7 ps of hold time and the
10 ps margin. The library times SI for hold in functional mode too, so repair
in ``func`` pads these shift paths to the functional margin. The ECO's last
pass in ``func`` alone added 1,280 buffers, 1,130 of them on SI pins, with 6
endpoints under the margin before it. The other real needs are the macro
inputs (1,033 buffers on 589 pins, with 50 ps of library hold) and the stream
inputs into registers (539 on 177 D pins). A typical link, at FF:

.. code-block:: text

   Startpoint: u_solver.g_x[3].stored[44]$_DFF_P_   Endpoint: u_solver.g_x[12].stored[20]$_DFF_P_
    126.63 ^ u_solver.g_x[3].stored[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    156.42 v u_solver.g_x[3].stored[44]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    168.21 v hold9788/Y (BUFx2_ASAP7_75t_L)
    177.90 v hold9789/Y (BUFx2_ASAP7_75t_L)
    177.94 v u_solver.g_x[12].stored[20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    156.74 ^ u_solver.g_x[12].stored[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    160.90   data required time (8.0 uncertainty, -10.7 pessimism, 6.9 hold time)
     17.04   slack (MET)

Without its two buffers the link would miss hold by 4.5 ps, and the margin by
14.5 ps. By the same estimate (final slack less the buffers' delay, on the
final extraction), 924 of the padded SI pins would miss hold with no buffer,
and about 3,700 buffers sit on pins that only miss the 10 ps margin. Recovering
them (chains ordered by clock gate, or a smaller margin on SI) is later work.

Not covered here: the unbuffered slacks are estimates read at FF only, and the
529 hold buffers that sit ahead of a gate were not traced to their endpoints.
