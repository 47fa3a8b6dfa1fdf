Placement at the plan's outline and at the measured one
=======================================================

The plan's outline of 186 x 155 um came from an estimate of 7,300 um2 of
standard cells. The real netlist (commit 8838d2a, two lanes) has about
9,300 um2 once the flops are scan flops and the taps are in, so that outline
starts at 61% instead of the specified 54%.

===========================  ==============  ===========  ======  =======
Outline                      Start util.     Setup WNS    TNS     Hold WNS
===========================  ==============  ===========  ======  =======
186.0 x 155.0 um (plan)      61%             -23.3 ps     -48 ps  not recorded
197.5 x 164.4 um (measured)  54.1%           +14.8 ps     0       -3.7 ps
===========================  ==============  ===========  ======  =======

The measured outline is ``(9,306 + 8,240) / 0.54 = 32,490 um2`` at 1.2:1. At
it the placement meets setup with ideal clocks (commit 39bd5fe, ``make
place``). The worst paths, all with 15 to 23 ps to spare, are:

.. code-block:: text

   u_beam_fit.item4[10] -> u_beam_fit.at_least[5]                14.81
   g_lane[0].u_lane.a_im[2] -> g_lane[0].u_lane.ii_low[19]        15.23
   u_solver.u_rsqrt.seed_s6[1] -> u_rsqrt.u_newton.partial[0][25] 16.17
   u_solver.g_element[0].u_ir.p[3] -> u_solver.w_im[0][21]        21.80
   g_lane[1].u_lane.a_re[8] -> g_lane[1].u_lane.rr_high[18]       23.32

The beam fit's ``at_least`` compare is a chain of 12 AO/OA cells (25 stages),
which leaves little for the clock tree. Hold misses by up to 3.7 ps at the
SRAM address pins and the ingress data flops, before any hold repair. The
placed utilization is 55.1%. Routing was not run.

.. image:: placed.png
