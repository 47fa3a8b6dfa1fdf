Record run of the gate-wise chains
==================================

Sign-off takes ``--release`` and ``--record`` only in separate runs, so the
record of the new layout was written first, by ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 0cf85c6 built from an
empty folder (22 min 17 s for the sign-off run after the layout). It ended in
SIGNOFF PASS: 30 checks passed, and frozen, antenna, levels and record had
nothing to judge. Every project check passed. The renewed ``runs/signoff.csv``
was committed as 6c5bda8. The final DEF is byte-identical to the working
build's of the same commit.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  slack        45 of 45 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pmi_engine: 30 passed; not applicable: frozen, antenna, levels, record
   check_floorplan: PASS (0 failed)
   PASS SLVT 6261 of 61110 cells, 10.2% (at most 28%); LVT 54849, RVT 0
   SCAN PASS: 9 chains
   XCHECK PASS 39224 core cycles checked, 6 words
   path report: .../single_cycle_SS.rpt, 0 failures
   path report: .../single_cycle_FF.rpt, 0 failures

Release 1.0 against this layout
-------------------------------

Release 1.0 is run 010, and this run gives the other column. Hold buffers come
from ``make added_cells``, the rest from sign-off's report:

==================================  ===========  ===========
Figure                              Release 1.0  This run
==================================  ===========  ===========
Hold buffers on SI pins             7,499        256
Hold buffers at macro inputs        1,033        12
Hold buffers on D from input ports  539          801
Hold buffers on other D pins        97           257
Hold buffers ahead of a gate        529          190
Hold buffers, other kinds           42           4
Hold buffers, all                   9,739        1,520
Standard cells, taps included       75,176       66,157
Placed cells (sign-off's count)     70,129       61,110
Routed utilization                  58.0%        55.7%
Cell area                           10,446 um2   9,708 um2
Workload power at TT                72.84 mW     72.59 mW
Leakage at TT                       1.312 mW     1.311 mW
Setup WNS, func at SS               +37.4 ps     +41.5 ps
Setup WNS, shift at SS              +3,609 ps    +3,597 ps
Hold WNS, func at FF                +10.6 ps     +10.0 ps
Hold WNS, shift at FF               +10.6 ps     +10.0 ps
Clock skew, core_clk at SS          57.6 ps      57.4 ps
Port skew                           38.8 ps      35.9 ps
Clock latency at SS                 235 ps       251 ps
Clock pin slew at TT                43.3 ps      45.4 ps
Static drop, VDD and VSS            0.98, 0.86%  0.98, 0.86%
Wire length                         501,374 um   486,053 um
==================================  ===========  ===========

The SLVT share went from 9.3% to 10.2% of cells, since the cells are fewer
and the SLVT cells about the same (6,514 and 6,261). The stall, broadcast and
bank paths stay single-cycle checks with no exception (``make path_report``).
At SS the worst stall path keeps +276.6 ps, the ``u_iter`` broadcast +403.6 ps
(the earlier macro clock gives the read data more time), and the banks to the
lanes +80.1 ps. From ``hold_in`` setup is +51.0 ps into the egress output
clock gate and hold +39.1 ps into ``hold_q``. TURN_MAX stays at 81.

The D pins fed from input ports took more buffers than in release 1.0, 801
against 539, and most come from the clock tree stage (702). On that stage's
placement estimate the port registers come out late against the reference
register, for example ``u_ingress.beat_data[0]`` 24 ps after the mean at FF,
so it pads them with four buffers where sign-off would need fewer. At
sign-off these pins keep 27.6 ps of hold slack at the median (25.2 ps in
release 1.0), so they are over-padded in both layouts. We did not recover them
here.

Hold comparison and hand-off
----------------------------

``make hold_compare`` on this layout gives the flow's extraction at most
7.2 ps optimistic against sign-off (3.7 ps on SI pins), under the ECO's 8 ps.
No endpoint meets the margin in the flow and misses at sign-off.

``make check_handoff`` failed. The hand-off SDCs name one reference register
for each clock, the one nearest the mean at SS, TT and FF at once
(``u_solver.inner_term_re[18]`` for ``core_clk``), while sign-off picks the
register nearest the mean in each corner's session. On this layout the two
differ by up to 1.5 ps at SS, over the check's 1 ps:

.. code-block:: text

   func   SS     hold     port_output_hold             97.396       95.903   -1.493  FAIL
   func   SS     setup    port_output_setup           166.513      165.257   -1.256  FAIL
   shift  SS     setup    recovery                   6689.404     6690.660    1.256  FAIL
   shift  SS     setup    setup                      6229.278     6230.534    1.256  FAIL
   FAIL hand-off timing against sign-off: 4 gaps over 1.0 ps or unread figures

Every other figure agrees within 0.21 ps. The two functional gaps read the
port outputs 1.3 to 1.5 ps worse than sign-off, and the shift gaps read a
recovery and a setup check with 6.2 ns of slack 1.3 ps better. The miss stays
listed; a hand-off SDC for each corner would remove it.

What was not checked
--------------------

The release bars ran in run 016. The clock tree stage's padding of the input
ports was traced on one path, not over all of them.
