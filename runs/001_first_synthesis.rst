First synthesis and the lane count
==================================

The plan builds two or four lanes and takes the count whose synthesized cell
count lies nearest 50,000. We synthesized the RTL of commit 8838d2a at the
slow corner with the project's synthesis script, once with each count
(the top's ``LANES`` parameter set on the command line of the run).

=======  ======  =========  ===============  ===========
LANES    Cells   Registers  Area (Liberty)   SLVT share
=======  ======  =========  ===============  ===========
4        63,226  12,363     17,511 um2       10.3%
2        55,507  11,272     16,417 um2       10.5%
=======  ======  =========  ===============  ===========

Two lanes lie 5,507 cells from the estimate and four lie 13,226 from it, so
the top is built with two. The estimate is still exceeded by 11%. The solver
alone takes about 35,700 cells: its product buffer holds both layers' products
at 34 bits, and its turnaround datapath works on two elements a cycle to keep
the turnaround at 81 cycles. Nothing was padded or cut.

Both runs also reported the APB clock missed by about 1.7 ns. The path ran
from ``apb_rst_n`` through the synchronizer's clear to ``apb_pready``, which
the constraints then bounded to one core period while its output budget is
2.5 ns. The reset bounds were changed to one period of the receiving clock,
and the path has met since.
