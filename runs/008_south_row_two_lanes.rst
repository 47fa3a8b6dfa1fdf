South row for two lanes, judged at placement
============================================

The south row still has the shape of the four-lane plan: each bank pair faces
a 30 um side channel that was meant for two lanes, and the centre channel holds
``u_iter``. The unit picture of run 007 (``runs/units.png``) shows both lanes
in the centre channel, 34 to 100 um from the banks' read pins, and the side
channels filled with beam-fit and solver logic. Both lanes read every bank
(lane 0 the low half of the selected word, lane 1 the high half), so the lanes
can't move toward one pair without leaving the other. We tried two rows that
bring the read pins closer and judged them at placement, on the same netlist
(synthesis of run 007), with ``scripts/path_report.tcl`` on the placed
database (estimated wires, ideal clocks) and the flow's own placement report.

* Pairs inward. The pairs move 18 um in from the core edges, with 12 um side
  channels, which brings the subband banks' pins 17 um closer to the lanes.
* Wideband banks to the centre. ``u_cov_wb0`` turns to MY and ``u_cov_wb1`` to
  R0, so that their pins face the centre channel and the subband banks' pins
  face the wideband banks' backs.

========================================  =========  ===========  ===========
Worst slack at placement (ps)             Run 007    Pairs in     Wideband to
                                                                  centre
========================================  =========  ===========  ===========
``u_cov_sb0`` to a lane                   57.7       55.6         40.5
``u_cov_sb1`` to a lane                   59.3       54.8         35.0
``u_cov_wb0`` to a lane                   97.0       78.7         95.0
``u_cov_wb1`` to a lane                   75.9       84.6         88.6
``u_iter`` to a lane broadcast register   302.2      331.5        311.2
Block setup WNS (placement report)        -10.5      +5.3         -4.5
Block hold WNS                            -9.8       -10.5        -9.6
========================================  =========  ===========  ===========

Neither row gains on what it was meant to improve. Moving the pairs inward
left the worst bank read within 3 ps of run 007's, and turning the wideband banks
cost the subband banks 17 to 24 ps, because their words then run round the back
of a wideband bank. The block's WNS at placement moved on solver paths, which
these rows don't touch, so we read it as placement noise and not as a gain.
The row stays as it is, and no whole sign-off run was made on either. At
sign-off (run 007) the bank reads keep 79 ps and the iterate broadcast 240 ps,
and neither is among the block's worst paths.

What was not done: no clock tree or routing on either row, so hold buffers and
routed slack were not compared, and no lane placement guide was tried, since
the placer already keeps both lanes in the centre channel.
