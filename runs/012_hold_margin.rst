Hold margins from a measurement
===============================

The flow repairs hold three times on its own parasitic estimates: after the
clock tree on the placement estimate, at global route on the global routes, and
in the ECO on its own extraction, each to a margin (10 ps in the first two, 2 ps
in the ECO's shift pass and 10 ps in its functional pass). Those were round
numbers. About 3,700 of the 9,739 hold buffers of release 1.0 sit on pins that
only miss the 10 ps margin (run 007), so before recovering buffers we measured
how far each estimate strays from sign-off, endpoint by endpoint, at FF.

``make hold_compare NUM_THREADS=4`` on commit 141bcad, in a copy of the release
build, took 30 s. ``scripts/hold_slack.tcl`` loads the final database with the
fast corner alone and writes the worst hold path of every endpoint (23,568 in
``func``, 23,572 in ``shift`` with the four reset removal checks) under one of
four parasitic sets:

* the placement estimate, which the clock tree stage repairs on;
* the global route estimate, after a fresh global route of the final placement
  with the stage's layers and adjustments (the wires are destroyed first, since
  the router leaves wired nets alone);
* the flow's extraction, run as the ECO runs it;
* sign-off's FF SPEF, which is the reference.

It also times ``cts/4_cts.odb`` on the placement estimate and
``grt/5_1_grt.odb`` on its own saved global routes, both in ``func``, the only
mode those stages repair in. The sessions repeat the stages' own worst hold
slack: 10.00 ps at the clock tree (10.00 in its log), 9.99 at global route
(10.01 with both corners loaded) and 11.26 ps on the final extraction (11.26 at
the end of the ECO). ``scripts/hold_compare.py`` joins the tables. It
fails on a missing table, a line it can't parse, a table without its end line,
or endpoint sets that differ between estimates. We saw it fail once each way:
with the sign-off folder pointed elsewhere (``hold_compare:
build/signoff/none/parasitics/FF.spef is missing``), with one slack replaced by
a word (``FAIL .../final_extraction_func.tsv:5: ...``) and with the last line
of a table cut off (``FAIL .../cts_placement_func.tsv has no end line``).

Only endpoints under 100 ps at sign-off count (22,427 in ``func``, 22,429 in
``shift``), since a margin decides nothing above that. The difference is flow
slack less sign-off slack, so a positive one is optimism, which a margin must
cover. The output is ``build/hold/hold_compare.txt``.

Result
------

The flow's extraction is close. Its worst optimism is 6.5 ps in either mode,
and only 26 endpoints are more than 5 ps optimistic. The estimates before
routing are not. The placement estimate is up to 68.4 ps optimistic, on the
write data of ``u_iter`` (``u_iter.u_macro/wdata_in[26]``, behind a chain of
hold buffers), and the fresh global route up to 25.8 ps on the same macro's
write data. Both
read every clock 9 to 14 ps later than sign-off, which cancels between launch
and capture on average but leaves the skew error.

Difference in ps, ``func``, flow less sign-off, on the final layout and on the
stages' own layouts (endpoints whose worst path has the same pins and cells as
at the end):

==================================  ======  =====  =====  =====  ====  ====  ====  =====  ====
Estimate, pin class                 Count   Mean   p1     p10    p50   p90   p99   p99.9  Max
==================================  ======  =====  =====  =====  ====  ====  ====  =====  ====
extraction, all                     22,427  0.7    -1.4   0.0    0.6   1.7   3.6   5.2    6.5
  SI                                11,265  0.5    -1.1   0.1    0.5   1.1   2.4   3.4    4.0
  D from a register or logic        9,969   0.9    -1.0   0.1    0.8   1.9   3.3   4.8    6.5
  D from an input port              232     -1.0   -3.7   -2.1   -1.1  0.8   1.1   1.6    1.7
  macro data input                  752     1.9    -3.1   -0.3   1.9   4.1   5.6   6.4    6.4
  macro address or control          100     1.6    -0.9   0.2    1.2   3.9   5.2   6.3    6.4
  clock gate enable                 5       1.2    -2.7   -1.7   1.5   3.7   3.9   3.9    3.9
  output port                       104     -0.5   -3.6   -3.3   -0.2  0.3   0.8   1.6    1.7
global route, all                   22,427  0.9    -5.1   -1.7   0.6   4.0   9.3   13.5   25.8
  SI                                11,265  0.3    -5.2   -1.8   0.3   2.1   5.1   8.9    10.2
  macro data input                  752     3.4    -6.3   -1.9   2.9   9.3   19.4  25.7   25.8
placement, all                      22,427  1.5    -4.6   -1.0   0.7   4.8   15.3  32.9   68.4
  SI                                11,265  0.4    -4.7   -1.2   0.4   2.0   4.6   10.1   33.6
  macro data input                  752     6.8    -6.2   -2.5   5.1   16.6  48.5  66.7   68.4
global route stage, own layout      19,702  0.7    -7.0   -2.0   0.6   3.8   9.1   13.9   27.7
clock tree stage, own layout        16,050  1.3    -4.9   -0.9   0.6   4.4   13.0  20.8   50.2
==================================  ======  =====  =====  =====  ====  ====  ====  =====  ====

In ``shift`` the placement estimate and the extraction give the same figures to
0.1 ps. The global route does not: the router weighs nets by their slack, so a
route made under the shift SDC is another route (worst 38.5 ps), and only the
functional one is what the stage sees. Of the 22,427 endpoints, the clock tree
database has the same driver on 19,450 and the same worst path on 16,050; the
global route database on 20,963 and 19,702. The rest gained a hold buffer or a
resized cell later, so the stages' rows leave out the endpoints that needed
repair most.

No endpoint misses hold at sign-off on this layout, so the count of endpoints
that meet a margin in the flow and miss at sign-off is 0 at every margin from
0 to 20 ps for every estimate. The margin therefore rests on the difference
itself: an endpoint that a repair leaves exactly at margin M misses at sign-off
if its difference is over M. The count of such endpoints, ``func``:

======  ==========  ============  ==========  =================  ==================
Margin  Placement   Global route  Extraction  Clock tree, own    Global route, own
======  ==========  ============  ==========  =================  ==================
0       16,953      15,792        20,402      12,261             13,808
2       5,469       5,075         1,533       3,548              4,281
5       2,134       1,473         26          1,363              1,188
6       1,666       939           6           1,039              803
7       1,316       615           0           797                512
10      673         131           0           342                122
15      235         16            0           107                13
20      60          6             0           20                 3
======  ==========  ============  ==========  =================  ==================

SI and functional pins
----------------------

The scan links need less. Their data path is a short local net from one flop's
QN to the next one's SI (2.9 ps median at sign-off), and every estimate gets it
right to 0.4 ps at the 99th percentile. What remains is the skew between the two
flops' clocks, which hang under different gates. Functional paths carry their
wire error on top, up to 6.5 ps on extracted wires. At the ECO the SI pins need
5 ps and the other pins 7 ps. The 2 ps apart would take a second hold repair
restricted to the SI pins, since a repair pass takes one margin. At the clock
tree and global route stages the gap is wider (SI 31 and 15 ps against 51 and
28 ps, worst cases on the stages' own layouts), but there the margin is no
longer what decides sign-off.

Margins
-------

Each figure is the worst difference rounded up to a whole ps, with the 99.9th
and 99th percentiles beside it, and the SI and other pins apart. Where the
script gives several bases (the final layout, the stage's own layout, and
sign-off's own timing in place of the reference), the table takes the largest.

================  ============  ==========  =====  ===  ===  =====  ===  ========
Pass              Estimate      Worst case  p99.9  p99  SI   Other  Now  Proposed
================  ============  ==========  =====  ===  ===  =====  ===  ========
clock tree        placement     69          33     16   35   69     10   10
global route      global route  28          15     10   15   28     10   10
ECO, shift        extraction    7           6      4    5    7      2    7
ECO, func         extraction    7           6      4    5    7      10   7
================  ============  ==========  =====  ===  ===  =====  ===  ========

We propose ``eco_hold_margin {shift 7 func 7}``, which rests on the worst case
of every endpoint under 100 ps, and keeping ``hold_margin`` at 10 ps for the
clock tree and global route. A margin that made those two passes safe on their
own would be 69 and 28 ps and would pad nearly all 22,000 endpoints far beyond
need. At 10 ps the global route pass rests on its 99th percentile and leaves
about 130 endpoints short, and the clock tree pass leaves about 340 on its own
layout, which the later passes repair on better parasitics. The ECO's shift pass
at 7 ps instead of 2 mostly pads scan links that its functional pass would pad
anyway. These margins go into the settings by a later change.

The reference is the layout tool's timer on sign-off's SPEF. Against sign-off's
own timing it reads hold at most 0.8 ps higher, and up to 10 ps lower on a
fifth of the functional D pins and 17.1 ps lower on the ``core_clk`` output
ports, where it takes the late clock arrival of the port budgets' reference
register (Tools, section Layout). Taken against sign-off's own figures the
ECO's worst cases are 4.0 ps on SI and 7.0 ps on the other pins, against 4.0
and 6.5 on the reference, so the margins above hold on either.

Not measured
------------

* The buffer count that the proposed margins give. That needs a layout run
  from the clock tree on, and a sign-off run of its result.
* Whether a difference holds once a repair adds buffers to a path. The
  projection assumes it does.
* The clock tree and global route stages on their own layouts in ``shift``,
  and on endpoints whose path changed later, which are the ones that needed
  repair most.
* Corners other than FF, and the SRAM views, which are typical only, so every
  macro pin figure is an estimate.
