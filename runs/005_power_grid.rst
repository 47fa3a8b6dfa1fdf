Static drop at the register file
================================

Run 004 read 3.70% of static drop on VDD and 3.61% on VSS, both at the supply
terminal of ``u_iter``, against the specification's 2%. The macros draw
62.3 mW of the workload's 72.8 mW, ``u_iter`` is read and written every cycle
of a solve, and at 8.36 um wide it met only one or two stripes of the 5.4 um
M5 mesh. The standard cells around it dropped 4 to 7 mV, and the estimate
buffer and ``u_eig2`` showed the same pattern at 12 to 13 mV.

Three grids were tried, each through ``make signoff_layout`` and sign-off's
``power`` and ``ir`` checks on the result:

=========================================================  ===========  ===========  ==========
Grid                                                       VDD drop     VSS drop     Result
=========================================================  ===========  ===========  ==========
5.4 um mesh, M7 straps at 21.6 um (run 004)                3.70%        3.61%        fail
plus M5 stripes at 1.08 um over each macro                 2.36%        2.36%        fail
plus M6 stripes at 2.7 um over each macro                  n/a          n/a          grid broken
macro M5 stripes, M7 straps at 10.8 um                     0.98%        0.86%        pass
=========================================================  ===========  ===========  ==========

The third grid left the macros' M4 supply pins unconnected, and the placement
gate stopped the flow on it (PSM-0069). The last grid is the one committed
(commit 2ee1751, ``flow/pdn.tcl``). The worst node is still the
terminal of ``u_iter``, now at 6.9 mV. Setup at the slow corner reads
+37.4 ps and hold at the fast corner +10.6 ps on that layout, with 0 router
violations.
