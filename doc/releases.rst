Release notes
=============

1.1
---

Released on 2026-12-24 from commit 6c5bda8, by the release run (run 016): a
fresh clone built from an empty folder, which passed the whole sign-off at the
release bars with every project check. Its record was renewed by run 015, a
passing run of commit 0cf85c6 that gives the same final DEF.

This is a layout change of release 1.0. The RTL (commit 1d6ed9c), the outline,
the pins, the macros and every target stay as they were. The scan chains are
stitched clock gate by clock gate at placement and walked leaf by leaf once
the tree is built, the SRAMs take their clock from one level below the root,
the flow reads the clock-gate views that the hand-off uses, and its hold
margins come from a measurement against sign-off: 10 ps after the tree and at
global route, 8 ps in the ECO. The flow picks the port budgets' reference
register after its parasitics, as sign-off does.

==================================  =============  =============
Figure                              1.0 (run 010)  1.1 (run 015)
==================================  =============  =============
Hold buffers on SI pins             7,499          256
Hold buffers at macro inputs        1,033          12
Hold buffers on D from input ports  539            801
Hold buffers, all                   9,739          1,520
Placed cells, taps aside            70,129         61,110
Routed utilization                  58.0%          55.7%
Cell area                           10,446 um2     9,708 um2
Workload power at TT                72.84 mW       72.59 mW
Leakage at TT                       1.312 mW       1.311 mW
Setup WNS, func and shift at SS     +37.4, +3,609  +41.5, +3,597
Hold WNS, func and shift at FF      +10.6, +10.6   +10.0, +10.0
Clock skew, core_clk at SS          57.6 ps        57.4 ps
==================================  =============  =============

The setup and hold figures are in ps. Run 015 gives every class of hold buffer
and the rest of the figures.

Open in this release, besides those of 1.0 that still stand (the corrected
register file abstract, typical-only SRAM views, six mutant survivors, the
reset assertion crossing, the reciprocal square root's expected failure and
functional-mode Liberty views):

* The hand-off SDCs time within 1.5 ps of sign-off at SS, over the project's
  own 1 ps check, because they name one reference register for all corners.
* The D pins fed from input ports are over-padded by the clock tree stage
  (801 buffers, 27.6 ps of median hold slack).

1.0
---

Released on 2026-12-24 from commit 73fbf58, by the release run (run 010): a
fresh clone built from an empty folder, which passed the whole sign-off at the
release bars (SIGNOFF PASS, 31 checks passed, nothing pending) and every
project check, and whose hand-off timed within 0.61 ps of sign-off.

The block is the two-lane engine at 889 ps, with the RTL frozen at commit
1d6ed9c and the die at 199.638 x 166.590 um. It hands over the routed GDS, the
LEF abstract, Liberty views at SS, TT and FF, the scan-inserted netlist and
the SPEF that sign-off timed, self-contained SDCs for ``func`` and ``shift``,
and the north-edge pin file. The LEF, the SS and FF Liberty views, both SDCs
and the pin file are committed under ``views/`` and checked at every whole
run against a fresh build.

Closed in this release:

* Every target of the requirements, with the figures of the README's table.
* The stall, broadcast and covariance paths shown as single-cycle paths with
  no exception on them (run 007).
* A run from an empty folder that repeats the earlier pass, after the ECO's
  dependence on an earlier sign-off run was removed (run 007).
* Each project check seen to fail on a bad input, four of them as faults of
  the release run.

Open in this release:

* The estimate buffer's register file is signed off against a corrected copy
  of its abstract (run 003). The provider's macro must match it.
* The SRAM views are typical only, so every SRAM figure is an estimate, and
  ASAP7's one set of extraction rules serves the slow and fast corners alike.
* Six mutants survive; they are argued unreachable in the verification
  document, and the mutant bars pass (90% and 85%).
* The assertion of both resets is entered as an ``other`` crossing, taken on
  its reason and not verified by sign-off.
* The reciprocal square root meets the specified 0.04% (0.037% at worst); the
  model's test against 0.01% stays in as an expected failure.
* The layout adds 9,739 hold buffers, 7,499 of them on scan links, and the
  flow's own scan-shift timing reads the kit's clock-gate views, which leave
  most registers untimed in shift; sign-off times them all and passes.
  Recovering the buffers is later work.
* The Liberty views describe functional mode only.
