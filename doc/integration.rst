Integration notes
=================

These notes are for the chip integrator. ``pmi_engine`` is one flat ASAP7 block
that sits against the CSI stream switch on its north edge. What is seen at the
pins is specified in the PMI engine interface specification; this page covers
placement, clocks, power and the views that are handed over.

Placement and pins
------------------

The block is a rectangle of about 1.2:1 with the long side north. Its outline
is set in ``flow/settings.tcl`` and is frozen at RTL freeze. The stream switch
abuts the north edge, which carries every stream pin and ``hold_in`` on M5 in
the order of ``flow/pins_north.txt``: the ingress from the west end, then
``hold_in``, then the egress. The west edge carries APB, both clocks and
resets and the scan ports on M4. The south and east edges have no pins, so the
DSP cluster and the memory subsystem can abut them without routing into the
block.

Signals use M1 to M7 only. M8 and M9 are left free for the modem's grid.

Clocks and timing budgets
-------------------------

==============  ==========  =========================================
Clock           Period      Relation
==============  ==========  =========================================
``core_clk``    889 ps      the engine
``apb_clk``     5 ns        asynchronous to ``core_clk``
==============  ==========  =========================================

Port budgets count from the mean clock arrival at the block's port registers,
so the integrator balances the top's clock to that mean, not to the pin.

===============================  ======  ======  =================
Ports                            Input   Output  Clock
===============================  ======  ======  =================
``s_axis_*``                     400 ps  400 ps  ``core_clk``
``m_axis_*``                     400 ps  356 ps  ``core_clk``
``hold_in``                      444 ps          ``core_clk``
``apb_p*``                       2.5 ns  2.5 ns  ``apb_clk``
``scan_*``                       30%     30%     their chain's clock
===============================  ======  ======  =================

Inputs are characterized with a BUFx4_ASAP7_75t_L driver, outputs with 4 fF on
the north edge and 10 fF on the west edge. In scan shift both clocks run at
10 ns and every port has 30% of the period.

The stream switch must reset its ports to the engine together with
``core_rst_n``, because AXI4-Stream cannot abort a transfer. Both resets need
at least four cycles of their own clock.

Power
-----

The supply pins are the M7 straps of ``VDD`` and ``VSS``. The modem's M8
straps land on them. The block's own static drop, fed over those pins, must
stay under 2% of the supply on each rail. The modem's drop through M8 and M9
comes on top, so the chip's budget for the block's rails is the block's share
plus the grid's.

Hand-off views
--------------

``make handoff`` collects the views of the frozen design under
``build/handoff/``: the routed GDS, the block's LEF abstract, Liberty timing
views for the slow and fast corners (each written in a session of its own
corner), the scan-inserted netlist, SPEF at each corner, the SDC of both modes
and the north-edge pin file. None of these is committed; the Makefile rebuilds
them from the repository.
