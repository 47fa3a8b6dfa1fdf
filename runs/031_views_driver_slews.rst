Views of both grades with the scan inputs at their drivers' slews
=================================================================

In release 1.5 the worst optimistic port figures of the 1.125 GHz views were
the resets' arcs, up to +0.54 ps, and their measured cause was ``scan_mode``:
held at 0 by case analysis, its driver's slew (66 ps falling at SS) still
slows the OA222 on ``core_rst_n``'s path to ``s_axis_tready``, while the arc
sessions stepped every data input through the table's slews. Both grades'
views are rebuilt in release 1.6, so ``scripts/liberty_arcs.tcl`` (commit
9e50fdd) now holds ``scan_mode`` and ``scan_en`` at their drivers' slews at
every table point. Neither has an arc of its own in either mode, and the
script stops if one ever starts a combinational arc or has a check.

The 1.125 GHz views were built in the main build from the unchanged ECO
layout of run 027 (final DEF MD5 beginning d4bfd495), and the 1.2 GHz views
from the ECO layout of run 030. Each grade's 162 arc sessions and six
pulse-width sessions ran with ``make VARIANT=eco handoff_views``, then ``make
check_handoff`` compared the views with the routed netlist on sign-off's
parasitics:

.. code-block:: text

   1.125 GHz:
   PASS pulse width against the netlist: 48 figures compared, 0 over 1.0 ps, largest gap 0.51 ps
   PASS Liberty port arcs against the netlist: 16986 figures compared, 0 over 1.0 ps or unread, 2445 optimistic by up to +0.16 ps
   1.2 GHz:
   PASS hand-off timing against sign-off: 0 gaps over 1.0 ps or unread figures
   PASS pulse width against the netlist: 48 figures compared, 0 over 1.0 ps, largest gap 0.35 ps
   PASS Liberty port arcs against the netlist: 16986 figures compared, 0 over 1.0 ps or unread, 4334 optimistic by up to +0.14 ps

==============================================  ======================  ======================
Figure                                          Before (release 1.5)    After (this run)
==============================================  ======================  ======================
1.125 GHz, optimistic port figures              2,500, up to +0.54 ps   2,445, up to +0.16 ps
1.125 GHz, largest figures                      the resets' arcs        ``scan_out[8]`` at FF
1.2 GHz, optimistic port figures                4,307, up to +0.14 ps   4,334, up to +0.14 ps
Port figures over 1 ps, either grade            0 of 16,986             0 of 16,986
==============================================  ======================  ======================

The change removed the reset figures from the top of the list at 1.125 GHz.
What remains is spread over both modes and every corner, at the SDC's slews
and between the indices alike, and is largest at FF (``scan_out[8]`` against
``apb_clk``, +0.16 ps). Its cause has not been measured. At 1.2 GHz the count
is about the same as release 1.4's, most of it at TT, and the largest figure
is unchanged. So ``views_optimism`` stays open in ``signoff/pending`` with
these figures, and the 1 ps bound holds.

The 1.125 GHz layout, LEF, north pin file and SDCs did not change, and
``signoff run signoff/pmi_engine_eco.toml --only rebuilt`` gave ``rebuilt 14
of 14`` on the new views. The 1.2 GHz views are new in full, since their
layout is the ECO's: their LEF header, all 372 pin blocks and the north pin
file equal release 1.5's, the LEF's obstructions follow the ECO's routing, and
the six SDCs name ``u_beam_fit.own_im[19]`` as the ``core_clk`` reference,
the register nearest the ECO layout's mean arrival. ``signoff run
signoff/pmi_engine_1200_eco.toml --only rebuilt,faults`` gave ``rebuilt 14 of
14``.

That faults run failed one fault's clean run. ``swapped_reference`` runs
``make check_handoff_sdc``, which timed the project's constraints in plain
OpenSTA. Sign-off's helper leaves the macros out of the mean clock arrival
only where a database holds them, so there it counted the nine macro read
clocks as well, and on the 1.2 GHz ECO layout that moved the mean by 0.065 ps
and put ``u_solver.g_pair[1].stored_y_im[1][29]`` nearest to it instead of
sign-off's choice:

.. code-block:: text

   func   SS     reference of core_clk: constraints u_solver.g_pair[1].stored_y_im[1][29]$_DFF_P_/CLK, hand-off u_beam_fit.own_im[19]$_DFF_P_/CLK, late arrivals 268.023 and 265.901 ps  FAIL
   func   SS     setup    port_output_setup           196.036      193.915   -2.121  FAIL

The check now times both sides in OpenROAD with the abstracts read
(``scripts/handoff_timing_db.tcl``, commit 2215b08). It then takes sign-off's
reference and passes clean on both grades' ECOs (func at SS and FF at
1.125 GHz, func at SS at 1.2 GHz), the swapped reference still fails it
(``port_output_hold`` +2.29 ps, ``port_output_setup`` +1.28 ps), and ``make
check_handoff_view`` passes clean. The other four faults of that run were
caught.
