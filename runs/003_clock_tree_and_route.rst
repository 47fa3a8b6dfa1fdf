Clock tree, routing and the ECO
===============================

The first pass from placement to GDS (commit 0a1326a, ``make signoff_layout``)
took five deciding runs.

Macro clocks. The first tree joined each SRAM's clock pin straight to the
nearest leaf net. The long wires loaded those leaves, ``u_cov_wb0/clk``
arrived at 436 ps against 227 ps at its registers, hold at its ``wd_in`` pins
missed by 129 ps, and hold repair added 8,626 buffers. Each macro now has its
own buffer beside its clock pins, fed from the net that feeds the nearest leaf
buffer. Hold before repair went to -43 ps and the hold buffers to 6,554. The
buffer at ``u_est_buf`` was raised to BUFx12 because its read clock pin read
59.3 ps of slew at the typical corner (limit 60); it is now 44.7 ps.

Global routing. With the platform's 25% adjustment on every layer, 8 gcell
edges on M6 overflowed at the pin edge of ``u_iter``. M2 and M3 keep 25%, and
M4 to M7 take 10%. There has been no overflow since.

Pin access. Detailed routing stopped at once (DRT-0073) with 1,750 macro pins
unreachable. The macros' M4 pin centres sit 0.012 um above a multiple of
0.048 um from the macro origin, and with the macros on the rows they fell
halfway between the M4 tracks. The M4 tracks now start at 0.036 um, and the
eigenvector RAMs moved down 0.54 um to meet them.

Estimate buffer. The next route left 290 markers, every one on M4 at
``u_est_buf``, between signal wires into its pins and its own supply stripes.
A routing blockage over the macro (284 markers) and vias kept inside the pins
(291) did not help. The cause is in the abstract. The technology LEF's M4
spacing table asks 0.072 um between wide metal (over 0.025 um) and any other
M4 shape with a positive parallel run. The register file's supply stripes are
0.096 um wide and start 0.048 um from the pin edge, and its pins are 0.024 um
squares on that edge, so a pin's inner side lies 0.024 um from a stripe. Of
its 210 signal pins, 78 share a stripe's height and 72 more lie within
0.072 um of one diagonally. Any wire or via that reaches a pin overlaps it,
so its metal is at most 0.048 um from the stripe, against the 0.072 um
needed: those pins have no legal access at all. The 64x64 register file
starts its stripes at 0.096 um, which leaves exactly 0.072 um. The layout now
uses a copy of the abstract, written at run time by ``scripts/macro_lef.py``,
whose stripes stop 0.096 um from both edges, and the sign-off configuration
names that copy. This changes the macro's abstract, and the memory provider's
macro has to match it.

The markers were reproduced on commit d5b07a2 by routing with the shipped
abstract (the copy written with a clearance of 0.048 um, which leaves the
stripes as shipped). Detailed routing left the same 290 markers, all on M4 at
the pin edge of ``u_est_buf`` and all between a signal net and VDD or VSS:

.. code-block:: text

   97 Metal Spacing   97 Lef58SpacingEndOfLine   49 Corner Spacing   47 Lef58EolKeepOut
   violation type: Corner Spacing
           srcs: net:_012043_ net:VDD
           bbox = (49.4060, 122.4000) - (49.4290, 122.4240) on Layer M4

Shift-mode removal. The first sign-off timing run failed removal from
``apb_rst_n`` into the APB reset synchronizer by 22 ps at the slow corner in
shift mode, which the functional constraints hide behind their hold false
path on the resets. The ECO now repairs shift mode (2 ps margin) and then
functional mode (10 ps).

======================  ===========  =========  ========  =======  ===========
Stage                   Setup (SS)   Hold (FF)  Overflow  Markers  Utilization
======================  ===========  =========  ========  =======  ===========
place, ideal clocks     -10.5 ps     -9.8 ps    n/a       n/a      54.9%
clock tree              +27.3 ps     +10.0 ps   n/a       n/a      57%
global route            +20.0 ps     +10.0 ps   0         n/a      58%
detailed route          +24.2 ps     -1.9 ps    0         0        58%
after both ECO passes   +24.2 ps     +11.2 ps   0         0        58%
======================  ===========  =========  ========  =======  ===========

The placed slack moved from +14.8 ps to -10.5 ps when the eigenvector RAMs
moved; the repair after the tree closes it. Sign-off's own timing subset on
this layout read +30.4 ps setup at SS and +10.6 ps hold at FF in functional
mode, and +27.1 ps hold in shift mode, with a clock latency of 234 ps, 57 ps
of clock skew, 38.5 ps of port skew and 43.4 ps of clock-pin slew at the
typical corner. ASAP7 has one set of extraction rules, so the slow and fast
parasitics are the same extraction.
