Liberty views from the routed netlist's timing
==============================================

Through release 1.2 the layout tool wrote the Liberty views with its own timer,
and ``make check_handoff`` found 224 of 5,660 port figures more than 1 ps from
OpenSTA's timing of the routed netlist (run 019): up to 13.2 ps pessimistic on
the APB inputs, where that timer reads state-dependent AND-OR cells faster
than OpenSTA, and up to 58.6 ps optimistic on ``core_rst_n`` into ``apb_clk``
registers under ``set_max_delay -ignore_clock_latency``. This run replaces
the writer. It was made in the main build on the release 1.2 layout, whose
final DEF is byte-identical to run 019's; commits 5a474ad and d75210a.

How the views are written
-------------------------

``scripts/liberty_arcs.tcl`` times the netlist in OpenSTA with the corner's
SPEF, the mode's hand-off SDC of that corner with its budgets counted from the
clock ports and without driving cells, and the analysis of
``scripts/handoff_timing.tcl`` (on-chip variation with the SDC's derates,
recovery and gated-clock checks on). It reads the worst slack at each port:

* checks, over data slew and clock slew, late data and early clock for setup,
  the other way round for hold;
* clock to output, over clock slew and output load, with each data input at
  the slew that the SDC's driver gives it;
* the three combinational arcs from the resets (``apb_rst_n`` to
  ``apb_pready``, ``core_rst_n`` to ``m_axis_tvalid`` and ``s_axis_tready``),
  over input slew and output load, path by path.

The indices are the cells' own, 5 to 320 ps and 0.72 to 46.08 fF, seven of
each. A point (i, j) sets the data inputs to slew i, the clocks to slew j and
the outputs to load (i + j) mod 7, so 49 points hold every pair of every
table. A session of one clock sets false the paths of the other clock's arcs
and the input-to-output paths, so that a port's slack is its arc's. There is
one session for each clock and one for the rest at each load: 21 sessions
for each mode and corner, 126 in all, about 4 minutes each on one thread,
34 minutes on 14 cores side by side.

``scripts/write_liberty.py`` then writes two probe views of the same arcs,
every table at 0 ps and at 100 ps, and ``scripts/liberty_probe.tcl`` times
them on a top that holds only the view, with the same SDC. A top reads an arc
of value v with the slack q + g v; the probes give q and g for each arc edge
(g is -1 for the checks, -1.05 for late delays and +0.95 for early ones, the
SDC's derates), and each table entry is written as (netlist slack - q) / g.
An arc under ``set_max_delay -ignore_clock_latency`` thus holds the data delay
and the check without the capture clock's latency, as the netlist's slack
does.

Four things in OpenSTA were met on the way (``tools/README.rst``):

* A ``set_load`` on an output port after that net's parasitics were reduced
  changed no delay, even after ``sta::delays_invalid``: at 0.72 and 11.52 fF
  ``scan_out[0]`` read the same 111.53 ps. Each load has its own session.
* After ``unset_path_exceptions`` took back a false path from the data
  inputs, the reset ports were no longer timed at all. The sessions set their
  false paths once and never unset them.
* The first slack read after linking gave minus the budget at ports that no
  path leaves (``apb_pwdata[31:20]``, ``scan_en``); every port is read once
  before anything is recorded.
* OpenSTA carries the worst slew into a gate's output whatever the path, and
  the resets join the handshake outputs' logic, so ``core_rst_n``'s slew moved
  the clock arcs of ``m_axis_tvalid`` and ``s_axis_tready`` by up to 2.2 ps.
  Clock to output is therefore timed with the inputs at their drivers' slews.

``flow/handoff.tcl`` now writes only the LEF abstract and the north pins;
both are byte-identical to release 1.2's.

The check
---------

``make check_handoff`` times every port, edge and clock of both modes at SS,
TT and FF on the routed netlist with sign-off's SPEF and on the Liberty top,
at the SDC's slews and loads (``sdc``) and at 30 ps on every input and clock
and 8 fF on every output (``between``, off the indices). The netlist side now
reads every endpoint of an input: the ends of a ``set_max_delay`` share one
path group, so with a hundred paths ``core_rst_n`` into ``apb_clk`` had gone
unread before. A gap is the view's slack less the netlist's; the bound stays
1 ps both ways.

.. code-block:: text

   table mode  corner point   figures  over 1.0 ps  optimistic (largest)  worst gap
   table func  slow   sdc        1413            0         709 (+0.62)  +0.62 ps (setup core_rst_n fall against core_clk)
   table func  slow   between    1413            0         571 (+0.26)  -0.42 ps (setup m_axis_tvalid fall against core_clk)
   table func  typ    sdc        1413            0         185 (+0.51)  +0.51 ps (setup core_rst_n fall against core_clk)
   table func  typ    between    1413            0         206 (+0.26)  +0.26 ps (setup scan_out[8] fall against apb_clk)
   table func  fast   sdc        1413            0         627 (+0.40)  +0.40 ps (setup core_rst_n fall against core_clk)
   table func  fast   between    1413            0         677 (+0.21)  +0.21 ps (setup apb_prdata[22] fall against apb_clk)
   table shift slow   sdc        1418            0         714 (+0.54)  +0.54 ps (setup s_axis_tready fall against core_clk)
   table shift slow   between    1418            0         549 (+0.26)  +0.26 ps (setup scan_out[8] fall against apb_clk)
   table shift typ    sdc        1418            0         188 (+0.50)  +0.50 ps (setup s_axis_tready fall against core_clk)
   table shift typ    between    1418            0         212 (+0.26)  +0.26 ps (setup scan_out[8] fall against apb_clk)
   table shift fast   sdc        1418            0         575 (+0.36)  +0.36 ps (setup s_axis_tready fall against core_clk)
   table shift fast   between    1418            0         600 (+0.21)  +0.21 ps (setup apb_prdata[22] fall against apb_clk)
   PASS Liberty port arcs against the netlist: 16986 figures compared, 0 over 1.0 ps or unread, 5813 optimistic by up to +0.62 ps

The SDC part passed as before (every reference register equal to sign-off's,
every worst slack within 1 ps). No figure is over 1 ps, but 5,813 of the
16,986 are optimistic by 0.01 ps or more, up to +0.62 ps. The tables hold the
netlist's slack at their indices and are interpolated linearly between them;
the SDC's clock slews (48.5 ps on ``core_clk`` at SS) lie between the 40 and
80 ps indices. That the gaps come from this interpolation is reasoned, not
measured. The release asks for no optimistic figure, so this stays listed in
``signoff/pending``; denser indices between 20 and 80 ps are the next step.
No margin was added: shifting every arc by 0.62 ps would put the ``between``
point's -0.42 ps gap past the bound.

The same check on the release 1.2 views (from commit a7994dd, timed here with
the same netlist figures; 1.2 had no TT views):

.. code-block:: text

   table func  slow   sdc        1413           54         651 (+61.01)  +61.01 ps (setup core_rst_n rise against apb_clk)
   table func  slow   between    1413           54         586 (+62.12)  +62.12 ps (setup core_rst_n rise against apb_clk)
   table func  fast   sdc        1413           53         451 (+35.76)  +35.76 ps (setup core_rst_n rise against apb_clk)
   table func  fast   between    1413           53         383 (+38.57)  +38.57 ps (setup core_rst_n rise against apb_clk)
   table shift slow   sdc        1418           61         658 (+58.59)  +58.59 ps (setup core_rst_n fall against apb_clk)
   table shift slow   between    1418           58         594 (+59.52)  +59.52 ps (setup core_rst_n fall against apb_clk)
   table shift fast   sdc        1418           58         411 (+34.56)  +34.56 ps (setup core_rst_n fall against apb_clk)
   table shift fast   between    1418           58         384 (+37.35)  +37.35 ps (setup core_rst_n fall against apb_clk)
   FAIL Liberty port arcs against the netlist: 11324 figures compared, 449 over 1.0 ps or unread, 4118 optimistic by up to +62.12 ps

With every endpoint read, the 1.2 views are also 61 ps optimistic on
``core_rst_n`` into ``apb_clk`` in functional mode, which the check of run
019 did not see.

Two earlier forms of the writer failed the check and were changed before
this one: with the loads set point by point in one session (the first
trap above), outputs read up to 8.9 ps optimistic; with the inputs swept
during the clock-to-output timing (the fourth), six figures of two outputs
read up to 2.2 ps pessimistic.

The fault
---------

``tests/faults/move_arc.py`` raises every value of the setup table of
``apb_paddr[0]`` rising in the functional SS view by 2 ps. It runs as the
``moved_arc`` fault with ``make check_handoff_view``, the Liberty part of the
check for one mode and corner on the final netlist and the hand-off
parasitics, with no sign-off run. On this layout the planted view failed and
the clean one passed:

.. code-block:: text

   FAIL func slow sdc setup apb_paddr[0] rise against apb_clk: netlist 2067.34 ps, Liberty 2065.22 ps, gap -2.12 ps
   FAIL Liberty port arcs against the netlist: 1413 figures compared, 1 over 1.0 ps or unread, 709 optimistic by up to +0.62 ps
   PASS Liberty port arcs against the netlist: 1413 figures compared, 0 over 1.0 ps or unread, 709 optimistic by up to +0.62 ps

The fault scripts now share their file replacement (``tests/faults/replace.py``),
and the hand-off scripts their library and SDC reading
(``scripts/handoff_libs.tcl``).
