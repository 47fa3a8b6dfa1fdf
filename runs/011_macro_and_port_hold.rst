Hold buffers at the macro inputs and the stream inputs
======================================================

Release 1.0 carries 920 hold buffers on 541 macro write data pins, 113 on 48
macro address and control pins and 539 on 177 register D pins fed from input
ports (``make added_cells``). We looked for the cause on the release layout,
timed on sign-off's parasitics one corner a session with the functional SDC
(FF for hold, SS for setup), and then judged a change of the clock tree at the
clock tree and global route stages. Both trials start from the release
placement with ``NUM_THREADS=4``. The baseline at four threads gave the
release's ``4_cts.def`` and ``5_1_grt.def`` byte for byte.

Macro inputs
------------

Every macro input has 50 ps of library hold, and most write data come straight
from a register's QN, sometimes through one inverter. With 38 ps of
clock-to-output and 8 ps of hold uncertainty against 4 ps of pessimism removal,
such a path misses hold by about 16 ps even when the macro and its register
take the clock together. On top of that, five macros were clocked 16 to 28 ps
after the mean at FF. Their clock buffers hung on the net feeding the nearest
register leaf, and for ``u_cov_sb1`` that leaf was 99 um away. Four of them
(``u_cov_sb1``, ``u_cov_wb1``, ``u_eig1``, ``u_eig2``) shared
``clknet_4_9__f_core_clk``, whose long wires made that whole branch late.
The registers that launch into the macros sit near the mean, their medians
within 9 ps of it.

Release layout, sign-off parasitics (mean register arrival 135.1 ps at FF,
235.5 ps at SS). "Without" is the hold slack less the delay of the hold buffer
chains on the path, so it is an estimate:

=============  =========  ==========  ==========  ===============  ====================  ============  =============
Macro          Clock, FF  Launch, FF  Hold slack  Without buffers  Pins under 0 without  Setup in, SS  Setup out, SS
=============  =========  ==========  ==========  ===============  ====================  ============  =============
``u_cov_sb0``  -2.6       -0.9        +16.1       -24.0            84 of 138             +297.0        +73.9
``u_cov_sb1``  +27.9      +0.4        +20.6       -46.6            109 of 138            +196.4        +65.4
``u_cov_wb0``  -3.1       -0.9        +16.7       -34.6            86 of 138             +294.6        +75.3
``u_cov_wb1``  +27.5      +0.4        +21.2       -46.7            110 of 138            +244.2        +80.7
``u_eig0``     +3.8       +4.0        +16.2       -19.0            37 of 58              +281.3        +339.1
``u_eig1``     +18.7      +4.1        +16.7       -33.0            55 of 58              +267.8        +279.3
``u_eig2``     +20.3      +4.1        +20.1       -33.8            55 of 58              +235.4        +259.3
``u_est_buf``  -5.4       -8.5        +19.2       -19.3            35 of 64              +261.6        +205.0
``u_iter``     +15.6      +4.1        +22.7       -37.5            58 of 62              +314.3        +239.5
=============  =========  ==========  ==========  ===============  ====================  ============  =============

Clock and launch are arrivals against the mean (the launch column is the
median over each macro's launching registers). Without its buffers, 629 of the
852 timed macro inputs would miss hold (the other 208 pins are tied). Clocking
a macro earlier takes from the setup into it, which keeps 196 ps or more, and
adds to the setup out of it, where the bank reads are the tightest (+65.4 ps).
The worst input, trimmed:

.. code-block:: text

   Startpoint: u_cov_seq.bank_wdata[128]$_DFFE_PP_   Endpoint: u_cov_sb1.u_macro/wd_in[0]
    126.01 ^ u_cov_seq.bank_wdata[128]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    164.13 ^ u_cov_seq.bank_wdata[128]$_DFFE_PP_/QN
    223.33 ^ hold7272/Y (four BUFx4, hold7269 to hold7272)
    231.05 v rebuffer3030/Y (INVx3_ASAP7_75t_L)
    299.14 v hold6608/Y (five BUFx2, hold6604 to hold6608)
    299.81 v u_cov_sb1.u_macro/wd_in[0] (fakeram_256x128)
    174.62   clock network delay at u_cov_sb1.u_macro/clk
    228.54   data required time (8.0 uncertainty, -4.1 pessimism, 50.0 hold time)
     71.27   slack (MET)

The change feeds each macro's clock buffer from the nearest net one level
below the root buffer, where the clock gates hang (``macro_clock_depth`` in
``flow/settings.tcl``). The buffer still sits beside the macro. The table
gives the clock tree stage (tree) and the global route stage (route), each
measured on its own parasitic estimate:

========================================  ============  ===========  =============  ============
Figure                                    Tree, before  Tree, after  Route, before  Route, after
========================================  ============  ===========  =============  ============
Hold buffers, macro write data (pins)     686 (388)     14 (14)      856 (520)      25 (25)
Hold buffers, macro address and control   89 (32)       43 (17)      104 (43)       48 (22)
Hold buffers, D from an input port        428 (167)     390 (168)    428 (167)      392 (170)
Hold buffers, SI straight from QN         4,853         5,076        6,214          6,294
Hold buffers, all                         6,620         5,674        8,250          7,026
Setup WNS, TNS (ps)                       +30.49, 0     +34.48, 0    +31.03, 0      +24.14, 0
Hold WNS, TNS (ps)                        +10.00, 0     +9.86, 0     +10.01, 0      +10.04, 0
Register skew, SS and FF (ps)             68.2, 43.1    58.1, 45.3   62.6, 42.2     56.8, 48.1
Macro clocks against the mean, SS (ps)    +5 to +56     -42 to -20   -2 to +46      -43 to -24
Setup into the macros, SS (ps)            +194.2        +148.2       +169.6         +119.9
Setup out of the macros, SS (ps)          +54.2         +54.2        +51.8          +75.1
Hold out of the macros, FF (ps)                                      +187.7         +149.5
Port registers against the mean, SS (ps)  -11 to +53    -12 to +16   -17 to +43     -19 to +11
Design area (um2)                         18,546        18,415       18,704         18,547
========================================  ============  ===========  =============  ============

The macro inputs lose 887 of their 960 hold buffers at global route, and the
block 1,224 in all. The port registers gain as well. Sign-off's worst one,
``u_egress.read_ptr[2]``, hung under the same late branch as four macro clock
buffers, so the late end of the port registers fell from +43 to +11 ps.

The new worst setup path at global route runs from
``u_solver.g_element[1].u_ri.p[10]`` to ``u_solver.w_im[1][12]``. Its clock
arrivals match the baseline's within 2 ps, but after repair its data path is
86 ps longer than in the baseline, where it kept +121 ps. We read that as
repair noise and not as a cost of the tree. Two other trials lost more than
they gained. Fed from the root buffer's own net, the macros took no hold
buffers, but the long wires on the root raised register skew to 73 ps at SS at the tree stage,
setup WNS at global route fell to +17.4 ps and the block took 7,771 hold
buffers. With the
buffer placed at the feeding net's driver, the tree-stage estimate saw the
macros late and padded them (7,576 buffers, setup WNS +15.7 ps).

About 70 buffers at the macros are still needed. The replay address registers
take an early clock themselves, so the macro still comes after them, at
global route, fast corner:

.. code-block:: text

   Startpoint: u_cov_wb0.last_addr[5]$_DFFE_PP_   Endpoint: u_cov_wb0.u_macro/addr_in[5]
    125.79 ^ u_cov_wb0.last_addr[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    161.16 ^ u_cov_wb0.last_addr[5]$_DFFE_PP_/QN
    168.86 v _088407_/Y (OAI22x1_ASAP7_75t_L)
    213.52 v hold4783/Y (three buffers, hold4781 to hold4783)
    214.29 v u_cov_wb0.u_macro/addr_in[5] (fakeram_256x128)
    133.72   clock network delay at u_cov_wb0.u_macro/clk
    187.31   data required time (8.0 uncertainty, -4.4 pessimism, 50.0 hold time)
     26.98   slack (MET)

Without its three buffers this path would miss hold by about 17 ps.

Stream inputs
-------------

The stream inputs need their buffers because of how the budget is counted. The
SDC sets ``-min 0`` against the mean arrival, through a reference register
near the mean. For hold the port path starts at that register's early arrival
and ends at the capturing register's late arrival, with no pessimism removed
between them. At FF the two lie about 20 ps apart for registers at the mean.
Add 8 ps of uncertainty and about 6.4 ps of hold time, and an input needs
about 35 ps of path, while the port buffer and wire give 10 to 15 ps. The port
registers are not late. At FF the 212 registers on input paths lie from -14.7
to +21.4 ps of the mean (median -6.6), and 198 of their D pins carry buffers.
Without those buffers 179 would miss hold (worst -32.4 ps, median -14.2 ps).
The stream data input path, at FF on sign-off's parasitics:

.. code-block:: text

   Startpoint: s_axis_tdata[0] (input port)   Endpoint: u_ingress.beat_data[0]$_DFF_P_
    123.69   reference register early arrival (mean 135.1), input delay 0
    136.15 v input3584/Y (BUFx2_ASAP7_75t_L)
    177.32 v hold15325/Y (four BUFx2, hold8092 to hold8094 and hold15325)
    177.35 v u_ingress.beat_data[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    139.47 ^ u_ingress.beat_data[0]$_DFF_P_/CLK (-5.4 ps from the mean, midway)
    153.86   data required time (8.0 uncertainty, 0.0 pessimism, 6.4 hold time)
     23.49   slack (MET)

Without the four buffers the slack would be about -18 ps. Clearing these
buffers would take the port registers about 30 ps earlier than they are now
at FF, which is about 50 ps at SS. Sign-off's port skew check holds registers on port paths
to 44.45 ps of the mean (5% of the period, its report reads "at most
0.04445"), not to the 30 ps that the clock tree settings quoted until then. At release the
worst stood at +38.8 ps at SS (``u_egress.read_ptr[2]``), which left 5.7 ps on
the late side and about 29 ps on the early side for the registers on input
paths. A branch of their own for the
port registers could only buy part of the 30 ps, so we did not try one. The
buffers are needed as long as the budget is ``-min 0`` against the mean.

What was not checked
--------------------

Nothing after global route was run. The new tree has had no detailed route,
no ECO and no sign-off run. Its port skew and clock slew are therefore flow
estimates (worst register clock slew 46.0 ps at TT at global route, against
45.7 ps before). The figures after the change are the stages' own estimates,
and the slacks without buffers are estimates too. The SI links take 80 more
hold buffers at global route, and the setup WNS there is 7 ps lower, for the
reason given above.
