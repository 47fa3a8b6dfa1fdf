Hand-off SDCs by corner, shift-mode views and the port-arc check
================================================================

Release 1.1 handed over one SDC for each mode, with one reference register
for each clock picked with SS, TT and FF loaded together. Sign-off picks the
register nearest the mean arrival in each corner's own session, and on the
1.1 layout no single register lay within 1 ps of the mean at all three
corners, so ``make check_handoff`` read four port figures at SS 1.3 to
1.5 ps away from sign-off (run 015). The Liberty views covered functional
mode only, and nothing compared their port arcs with the netlist.

This run covers the changes to the hand-off, all judged on the release 1.1
layout in the main build (its whole sign-off run passed first, SIGNOFF PASS,
31 checks) and then on the release 1.2 layout in run 019.

SDCs by corner
--------------

``scripts/handoff_sdc.tcl`` now runs once for each mode and corner, with only
that corner's libraries loaded, as sign-off times it. The hand-off has six
SDCs (``pmi_engine_MODE_CORNER.sdc``). ``make check_handoff`` prints each
reference register beside sign-off's and fails where they differ. On the 1.1
layout:

.. code-block:: text

   func   SS     reference of core_clk: sign-off u_solver.g_pair[10].stored_y_im[1][17]$_DFF_P_/CLK,
                 hand-off u_solver.g_pair[10].stored_y_im[1][17]$_DFF_P_/CLK
   func   FF     reference of core_clk: sign-off u_solver.b_re[1][7]$_DFF_P_/CLK,
                 hand-off u_solver.b_re[1][7]$_DFF_P_/CLK
   PASS hand-off timing against sign-off: 0 gaps over 1.0 ps or unread figures

All twelve references (two clocks, three corners, two modes) equal sign-off's,
and every worst slack of each kind lies within 1 ps; the four gaps of run 015
are gone. The six sessions run side by side in ``make signoff`` and take
about a minute each.

Shift-mode views and the port-arc comparison
--------------------------------------------

``flow/handoff.tcl`` writes a Liberty view for each mode at SS and FF (and the
functional one at TT, which is not committed), one mode and corner a
session, from that corner's SDC without ``set_driving_cell``.

``make check_handoff`` now also times every port, edge and clock of both
modes at SS and FF twice in OpenSTA (``scripts/handoff_ports.tcl``): on the
routed netlist with sign-off's parasitics, and on a top that holds only the
block's Liberty cell. Both read the corner's SDC with the budgets counted
from the clock ports (a view holds no register to refer to), and with the
SDC's driving cells replaced by the slews that they give on the routed
netlist, because a view sees only the lumped capacitance of its pins. Driven
by the cell in both, the clock port alone read 5.8 ps apart. The same top
derates apply in both sessions, since the views' delay arcs are not derated.
``scripts/compare_ports.py`` fails on any figure more than 1 ps apart.

On the release 1.2 layout (run 019) 5,436 of the 5,660 figures agree within
1 ps and 224 do not:

.. code-block:: text

   worst func  slow hold  input  gap  -13.23 ps (apb_paddr[11] fall against apb_clk), 16 of 484 over 1.0 ps
   worst func  slow setup input  gap   -8.35 ps (apb_paddr[1] rise against apb_clk), 33 of 488 over 1.0 ps
   worst func  slow setup output gap   -4.12 ps (apb_pready fall against apb_clk), 4 of 220 over 1.0 ps
   worst shift slow hold  output gap  -11.91 ps (m_axis_tvalid fall against core_clk), 4 of 220 over 1.0 ps
   worst shift slow setup input  gap  +58.59 ps (core_rst_n fall against apb_clk), 34 of 490 over 1.0 ps
   FAIL Liberty port arcs against the netlist: 5660 figures compared, 224 over 1.0 ps or unread

A negative gap is a view that asks more than the netlist needs. 217 of the
224 are of that kind, nearly all on the APB inputs and the stream handshake
ports. Their paths run through AND-OR cells whose delay depends on the other
inputs' states. The layout tool, which writes the views, reads such a cell
faster than OpenSTA does: on ``apb_paddr[11]`` it takes 16.5 ps for the
``AO332x1_ASAP7_75t_L`` on the path, where OpenSTA's fastest of its 19 arcs
for that edge is 30.8 ps, so the view asks 13 ps more hold
(``tools/README.rst``).

The seven positive gaps are optimistic views, all in scan shift. Five are
``core_rst_n`` into ``apb_clk`` registers, up to 58.6 ps, where the shift SDC
bounds the crossing with ``set_max_delay -ignore_clock_latency``. The netlist
check then leaves the capture clock's latency out, while the view's
recovery arc already holds it, and a view cannot carry that exception. Those
paths keep 6.5 ns of slack. The other two are 1.4 ps on ports with 3.6 ns.

Two ways of writing the views were tried on the release 1.1 layout with this
comparison, and neither reaches 1 ps:

=================================  ================  ==========================================
Writer                             Over 1 ps (func,  Worst gaps (ps)
                                   SS, of 1,412)
=================================  ================  ==========================================
the layout tool (used)             54                -13.2 hold in, -8.4 setup in, -4.0 setup out
OpenROAD's ``write_timing_model``  1,206             +22.0 hold in, +27.0 setup in, +179.8 hold
                                                     out
=================================  ================  ==========================================

OpenROAD's views have one value per check and one delay per arc for early and
late alike, so output hold reads the late clock-to-output. The comparison is
listed as a miss in ``signoff/pending`` with these figures, and the bound
stays 1 ps.

The fault
---------

``tests/faults/swap_reference.py`` gives the SS SDC of the functional mode
the FF SDC's reference registers. It runs as the ``swapped_reference`` fault
with ``make check_handoff_sdc``, which times one mode and corner of the
hand-off SDC against the mode's own constraints (the sign-off helper's pick in
the same one-corner session), both in OpenSTA on the final netlist and the
hand-off parasitics. It needs no sign-off run, because sign-off leaves its
own run folder out of a fault's copy; the first version read the sign-off
run's netlist and timing and could not run there (run 019). Two registers on
one leaf share their arrival and the two sessions read the netlist in a
different order, so against the constraints the references are held to their
late arrival within 1 ps (here 0.18 ps apart under different names). On the
release 1.2 layout the clean check passes and the planted one fails:

.. code-block:: text

   func   SS     reference of core_clk: constraints u_beam_fit.u_select.place_final$_DFF_P_/CLK,
                 hand-off g_lane[1].u_lane.row_im[20]$_DFFE_PP_/CLK, late arrivals 267.162 and 265.099 ps  FAIL
   func   SS     hold     all                          20.668       18.594   -2.074  FAIL
   func   SS     setup    port_output_setup           204.720      202.657   -2.063  FAIL
   FAIL hand-off timing against constraints: 5 gaps over 1.0 ps or unread figures

The view check (``make check_views``) now asks for all six SDCs and the four
committed Liberty views. It failed on views without ``pmi_engine_shift_typ.sdc``
and on a shift view with ``scan_in[3]`` renamed. The port-arc comparison
fails on the layouts themselves and passed on a netlist figure set compared
with itself.

DRC windows
-----------

``scripts/drc_windows.py`` places each run's window cuts on the die's grid of
20 by 17 cells of about 10 um and counts the distinct windows over several
runs. It failed on a run folder with two cuts of one window, and its first
version, on a 10 um grid from the origin, failed on seed 5, where two cuts
fell on one place; the die's own grid fixed that.

What was not run
----------------

The comparison covers each port's worst path per edge and clock. It does not
compare the views' tables away from the SDC's slews and loads, or their pin
capacitances and limits.
