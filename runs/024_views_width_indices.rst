Pulse width and denser indices in the Liberty views
===================================================

Release 1.3's views carried no minimum pulse width on the clock pins, and
5,813 of their 16,986 port figures were optimistic by up to 0.62 ps. Both
were mended in the scripts that write the views, and both grades' views were
built in the main build (commits e3f4296 and d104116, layouts of runs 019 and
023) and checked with ``make check_views`` and ``make check_handoff``.

Pulse width
-----------

``scripts/liberty_widths.tcl`` times each clock pin's narrowest high and low
pulse over every register clock pin with a width arc, one session per mode
and corner, with the hand-off SDC counted from the clock ports. A high pulse
opens on the rising edge at the port and closes on the falling one, and each
edge's latency follows the slew of its own port edge. At SS the SDC's driver
gives ``core_clk`` 48.5 ps rising and 40.7 ps falling, and that split alone
moves the narrowest high pulse by 2.3 ps. So the view holds a
``min_pulse_width`` group on each clock pin whose tables are indexed by the
closing and the opening edge's slew. Each value is the width the port must
have for the narrowest register pulse to meet its own minimum.

OpenSTA's ``report_check_types -min_pulse_width`` is empty on the netlist (as
in sign-off's ``min_pulse_width.rpt``), so both sides of the comparison
compute slack from the width arcs themselves. ``make check_handoff`` now
compares the narrowest high and low pulse of each clock on the view's top
with the netlist's, at the SDC's slews and at 30 ps, and fails on a gap over
1 ps or a missing figure. Moving ``core_clk``'s high-pulse table in the
functional SS view by 2 ps (before the new indices) gave:

.. code-block:: text

   FAIL func slow sdc pulse width high of core_clk: netlist 383.61 ps, Liberty 381.69 ps, gap -1.91 ps
   FAIL pulse width against the netlist: 4 figures compared, 1 over 1.0 ps, largest gap 1.91 ps

That is the ``moved_width`` fault of the 1.2 GHz grade's configuration.

Sign-off's narrowest pulse at func SS in the 1.125 GHz grade is 372.19 ps at
``u_regs.stat_hold[0]``, where the netlist side of the check reads 369.63 ps.
The difference is probably the SDC's BUFx4 driver, which shapes the pulse
ahead of the port in sign-off's timing and which the view leaves to the top;
that was not checked.

Indices
-------

The optimistic figures were measured by port and interval before any index
changed. Every APB hold input and setup output was optimistic by 0.15 to
0.26 ps in every mode and corner, with ``apb_clk``'s driver slews at 24 to
27 ps and the 30 ps point, all between the 20 and 40 ps indices. At SS all
826 ``core_clk`` hold inputs and all 300 setup outputs were optimistic at the
SDC's slews, with ``core_clk`` at 40.7 and 48.5 ps, between 40 and 80 ps. The
register clock latency bends over clock slew (``apb_clk`` at SS: 59.4, 64.6
and 72.3 ps at 20, 40 and 80 ps), so linear interpolation reads it short,
which is optimistic for input hold and output setup, as the counts show.

The indices now add 28 and 56 ps to the slews and 4.07 and 8.15 fF to the
loads (``scripts/liberty_grid.tcl``), nine of each. The point scheme is the
same, so there are 162 arc sessions a grade and 6 pulse-width sessions.

==============================  =================  =================  =================
Port figures, 16,986 a grade    Over 1 ps          Optimistic         Largest
==============================  =================  =================  =================
1.125 GHz, release 1.3 views    0                  5,813              +0.62 ps
1.125 GHz, this run             0                  2,508              +0.54 ps
1.2 GHz, this run               0                  4,307              +0.14 ps
==============================  =================  =================  =================

===================================  ==========  ==========
Pulse width, 48 figures a grade      Over 1 ps   Largest
===================================  ==========  ==========
1.125 GHz                            0           -0.51 ps
1.2 GHz                              0           -0.35 ps
===================================  ==========  ==========

The worst optimistic figures left in the 1.125 GHz grade are the resets'
combinational arcs at the SDC's slews: ``core_rst_n`` setup to the handshake
outputs in functional mode (+0.51 ps at SS) and, in scan shift, its arc to
``s_axis_tready`` (+0.54 ps). The driver gives ``core_rst_n`` about 19 ps,
between the 10 and 20 ps indices; that the rest comes from that interval is
reasoned and not measured. In the 1.2 GHz grade the same arcs stay within
+0.07 ps, and the largest figure is +0.14 ps on ``scan_out[8]`` against
``apb_clk`` at FF. The row stays in ``signoff/pending`` with these figures.

Both grades' hand-off SDCs still time within 1 ps of sign-off with every
reference register equal (``PASS hand-off timing against sign-off: 0 gaps``),
and ``make check_views`` passes on ``views/`` and ``views/1200/``.

Time
----

Each grade's views took 80 and 82 minutes with seven sessions at a time,
side by side with the other grade's, so the machine ran 14 sessions. A
``core_clk`` session of nine points took 194 s and an ``other`` session
105 s (1.125 GHz, func at SS). ``make signoff`` runs a grade's sessions on
every core.

The LEF and the north pin file
------------------------------

The 1.2 GHz grade's north pin file is identical to the 1.125 GHz grade's. Its
LEF has the same header, the same 372 ``PIN`` blocks, byte for byte, and the
same size; the lines that differ (lines 3,027 to 36,090) all lie in the
``OBS`` section, which carries the routed wiring of each grade's own layout.
