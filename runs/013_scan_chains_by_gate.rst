Scan chains stitched by clock gate and reordered by clock leaf
==============================================================

Release 1.0 stitched its chains by location, in strips walked in 10 um bands.
Neighbours on a chain then hung under different clock gates on 5,302 of the
11,266 links, and each such link carries the skew between two gated subtrees.
The library times SI for hold in the functional mode too, so the hold repair
padded those links, and 7,499 of the 9,739 hold buffers ended on SI pins
(run 007). This run changed the order of the chains in three steps and then
the ECO's hold margin, and judged each step on the whole layout, which takes
about four minutes here. The RTL, outline, pins, macros and every chain's
length stayed as they were.

Steps
-----

1. Placement walks the flops of each clock gate together, visiting the gates
   nearest first from the scan ports, and cuts the one sequence into eight
   ``core_clk`` chains balanced to one flop. The ``apb_clk`` chain stays on
   its own, and no chain ends on a synchronizer's first stage, as before
   (``flow/scan_stitch.tcl``).
2. Once the tree is built, each gate's run of a chain is walked leaf by leaf,
   nearest first, and the SI pins are reconnected. Every chain keeps its
   flops and its first and last flop, so the stitch report of placement still
   describes the chains (``flow/scan_reorder.tcl``, sourced by the clock tree
   stage). Links between clock leaves fell from 3,158 to 629.
3. The macro clocks are fed one level below the root (run 011).
4. The ECO's hold margin became 7 ps in both modes, from 2 in shift and 10 in
   the functional pass (run 012).

``make eco NUM_THREADS=8`` after each step, from the same synthesized netlist
and floorplan. Links are counted on the final DEF, with a link's clock gate
and leaf taken from the flop's clock pin. Hold buffers come from
``make added_cells``:

=====================================  ===========  ======  ======  ======  ======
Figure                                 Release 1.0  Step 1  Step 2  Step 3  Step 4
=====================================  ===========  ======  ======  ======  ======
Links between clock gates              5,302        77      76              76
Links between leaves of one gate       2,009        3,025   534             547
Links on one leaf                      3,829        8,033   10,520          10,628
Hold buffers on SI pins                7,499        1,364   371     427     230
Hold buffers at macro inputs           1,033        1,408   1,390   15      13
Hold buffers on D from input ports     539          741     716     654     647
Hold buffers, all                      9,739        4,266   3,236   1,584   1,324
Setup WNS at global route (ps)         +31.03       +24.18  +24.55  +36.22  +36.22
Setup WNS after the ECO (ps)           +33.03       +25.07  +35.05  +38.37  +38.37
Hold WNS after the ECO, func (ps)      +11.26       +11.92  +11.93  +11.93  +10.13
=====================================  ===========  ======  ======  ======  ======

The release column is run 010's layout, and every slack is the flow's own.
Links were not counted after step 3. A link whose SI pin is fed through a
buffer other than a hold buffer falls in none of the three link rows (126,
131, 136 and 15 links in the counted columns), which is why the rows move a
little in step 4, where the repair left fewer such buffers. In step 4 the
ECO's shift pass took 109 buffers and its functional pass found nothing under
7 ps.

Of the 230 SI buffers that remain, 82 sit on links between gates, 110 on links
between leaves of one gate and 26 on links within one leaf, where the leaf's
own wire spreads the arrivals. The other 12 are on links through other
buffers.

The reorder traces every chain from its ``scan_in`` and stops when a chain
forks, misses its ``scan_out`` or loses a flop. On the placed database with
one SI pin cut, it stopped as intended: at the first flop of chain 3 with
``scan chain 3 has no flops``, and at its second with ``scan chain 3 ends at
u_solver.shifted_re[1][20], off scan_out``.

What was not checked
--------------------

Every figure here is the flow's own, on its estimates and its extraction. The
sign-off run of this layout is run 014. The order of the gates is a greedy
walk from the scan ports, and we did not try another, since the links between
gates carry only 82 of the SI buffers. The scan wire length was not measured.
