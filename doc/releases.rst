Release notes
=============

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
