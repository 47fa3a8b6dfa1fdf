Register interface fix: new layouts of both grades, the development run
=======================================================================

Four faults at the register interface of the delivered RTL (the locked RTL
with the macro clock gating patch) were reported with inputs that are legal
by the interface specification: a report queued behind another took its
setting when it started instead of when its first vector was in, ``REPORTS``
counted a report before its last word was taken, ``BUSY`` read 0 with four
reports in flight, and after an APB reset alone the first status reads could
return a copy from before the reset. This run mends them in
``eco/register_interface.patch``, lays out both grades again from the locked
RTL with the fix, makes the macro clock gating ECO and the spare stage on
each, and signs off the six layouts in development. The layouts come from
commit 36d2a14, whose stages have not changed since, and the sign-off runs
from 36d2a14 and 09452b4 (goals), with documents changed after them.

The fix
-------

``pmi_ctrl`` asks for a report's snapshot as soon as its first vector is in,
whatever the engine is doing. The ingress marks each slot whose vector is a
report's first, a count on the free clock holds the first vectors that have
not yet raised a request, and the request runs on the controller's gated
clock as before. Acknowledged settings wait in a queue of two until their
report starts; a setting acknowledged while its report already waits in
``SNAP`` with the queue empty goes straight in, so the request and the start of
a report behind an idle engine keep their old cycles. ``REPORTS`` is a count
of last words taken (``report_number`` stays the word 0 field), the count of
reports in flight is three bits wide, and ``pmi_regs`` acknowledges the first
status request after its own reset without copying the word. The fix adds 67
registers (11,339 against 11,272): 22 on the free core clock, 44 on the
controller's gated clock and one on ``apb_clk``.

Each fault has a part of the new testbench run ``registers``; the four parts
share one run because sign-off's design check allows at most twelve runs.

.. code-block:: text

   design without the fix, sign-off's simulator (signoff run ... --only bench):
   APB reset placements 72, idle copy in the first two reads at 11
   register test apb_reset_status: 22 errors
   register test queued_snapshot: 6 errors
   register test reports_count: 2 errors
   register test busy_five: 12 errors
   fixed RTL, base configuration's bench check: PASS bench 16 of 16 items passed
   register test apb_reset_status: 0 errors   (idle copy in the first two reads at 0)
   register test queued_snapshot: 0 errors
   register test reports_count: 0 errors
   register test busy_five: 0 errors

The four-state simulator gives the same counts at 889 and at 833 ps. Every
existing run passes with the frozen testbench and with the patched one, with
the same words. The report cycles of queued reports change, because such a
report no longer waits for a snapshot handshake after the report in front of
it: ``flow`` report 1 takes 41,086 cycles instead of 43,023, for example.
Traced in the ``flow``, ``threshold`` and ``directed`` runs, the request still
rises six ``core_clk`` cycles after the sixteenth beat of a report's first
vector, queued reports included, and the copy falls on the third
``apb_clk`` edge after it.

Layouts
-------

The flow rebuilt every layout of release 1.7 from empty folders on this
machine first, with the base and gating DEFs byte for byte release 1.6's
(MD5 beginning 4dffa6af, d4bfd495, 78e5fdfc and 1c1bd77d). The base layouts
were then laid out from the fixed copy (``build/fixed``), the ECO and spare
stages run on them, and the hand-off views rebuilt from the spare layouts.

Three things had to change on the way:

* The spare stage stopped at 1.125 GHz: a cluster at the core's south edge,
  which cannot grow below the first row, spread 6.05 um against a margin of
  6 um. The margin is 6.5 um and the cover's radius 18.5 um. The same
  change adopts the keep-out of the trial in run 035: no spare cell comes
  within 1.5 um of a pin or wire shape of the stall flops' output nets, and
  no cluster is sited in those boxes. A first version took each net's whole
  bounding box, which at 1.125 GHz spans 25 um along ``hold_q``'s output,
  dropped 13 tiles and left two ``u_beam_fit`` registers out of reach. It
  now takes each wire shape.
* Sign-off's electrical check failed the 1.2 GHz base layout:
  ``core_rst_n`` met logic with no buffer, since a setup repair had taken out
  the buffer that placement put at the pin. The routed ECO stage now puts a
  buffer beside any input pin that meets anything but buffers. It found
  ``core_rst_n`` alone at 1.2 GHz and nothing at 1.125 GHz, whose final DEFs
  stayed byte for byte the same.
* Sign-off's crossing check failed all three 1.125 GHz configurations on the
  reset entry of scheme ``other``: with ``scan_mode`` held at 0 the search
  takes ``core_rst_n`` to no register but its synchronizers in this netlist,
  so the entry's ``core_rst_n`` matched nothing. Those configurations list
  ``apb_rst_n`` alone there.

==========================================  ======================  ======================
Figure, 1.125 GHz                           Release 1.7, run 035    Run 037
==========================================  ======================  ======================
Registers                                   11,272                  11,339
Synthesized cells (gating copy)             56,521                  55,964
Placed cells of the spare layout            61,164                  61,401
Spare clusters, cells                       57, 798                 59, 826
Farthest spare cell from a register         21.17 um                21.06 um
SLVT share of the spare layout              9.6%                    8.3%
Hold buffers on stream input D pins (base)  541 (run 019)           470
Wire length of the spare layout             481,667 um              460,693 um
==========================================  ======================  ======================

``scripts/port_hold_slack.py`` on the base layouts' sign-off runs gives the
stream inputs' hold buffers a median hold slack of 13.9 ps at 1.125 GHz and
13.8 ps at 1.2 GHz (worst 7.8 and 10.0 ps). With 470 and 519 buffers, both
under release 1.0's 539, and medians under 15 ps, the open row
``added_cells`` is closed.

At 1.2 GHz the base layout keeps 519 hold buffers on the stream inputs, and
the spare stage makes 64 clusters of 896 cells, the farthest 20.63 um from a
register.

Goals
-----

The power goals were set before each sign-off run from the measurements and
models of the stages before it:

.. code-block:: text

   base layouts, sign-off's power check:   72.613 mW (1.125 GHz), 77.772 mW (1.2 GHz)
   make macro_clock_power:                 44.95 and 48.24 mW predicted, 34.77 and 37.07 mW in the SRAMs
   ECO goals, 2% each side:                44.05-45.85 and 47.28-49.20 mW
   gating layouts, sign-off's power check: 44.951 and 48.244 mW
   make spare_power (59 and 64 clusters):  44.952 and 48.245 mW; goals 44.503-45.402 and 47.763-48.728 mW

``make spare_power`` now takes the gating layout's power from its own run
before the record, whose row was of the layout before the fix. The 1.2 GHz
predictions were made on its layout before the port buffer went in, which
added one buffer and moved no macro.

Sign-off
--------

The first full runs of the base layouts, with ``--record``, found the two
faults above and wrote their record rows:

.. code-block:: text

   pmi_engine:      FAIL crossings 7 of 8 ... SIGNOFF FAIL pmi_engine (not signed off): 28 passed; failed: crossings
   pmi_engine_1200: FAIL electrical 12 of 13 ... fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   pmi_engine_eco and pmi_engine_spare, started beside them: FAIL crossings 7 of 8 (stopped by hand)

After the two changes every run was started again. The machine then ran out
of memory with five sign-off runs and the 1.2 GHz views at once: the kernel
ended the 1.125 GHz base and gating runs 8 minutes in, with no verdict, and
they were queued again to run with at most four at a time. The 1.125 GHz
spare layout, which is the grade's hand-off, passed:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed
   PASS  frozen       8 of 8 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF PASS pmi_engine_spare: 31 passed; not applicable: antenna, levels, record

Its figures: setup +39.6 ps at SS, hold +7.6 ps at FF, scan shift setup
+3.61 ns, power 44.95 mW (goals 44.503 to 45.402), 34.76 mW in the SRAMs,
drop 0.62% on VDD and 0.57% on VSS, 826 cells added and none moved, 226 nets
rerouted, coverage 99.2% of lines and 98.6% of branches, mutants 87% and 90%.
At 1.2 GHz the base and gating layouts passed:

.. code-block:: text

   SIGNOFF PASS pmi_engine_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pmi_engine_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The base layout keeps +39.4 ps of setup and +8.6 ps of hold and draws
77.77 mW; the gating layout +39.3 and +8.3 ps and 48.24 mW (goals 47.28 to
49.20), 37.06 mW in the SRAMs, with 21 cells added, 9 removed, none moved and
49 nets rerouted, and a drop of 0.95%. The 1.125 GHz base layout and the
1.2 GHz spare layout passed in the queued runs:

.. code-block:: text

   SIGNOFF PASS pmi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pmi_engine_1200_spare: 31 passed; not applicable: antenna, levels, record

The 1.125 GHz base keeps +39.6 ps of setup and +7.8 ps of hold and draws
72.61 mW. The 1.2 GHz spare layout keeps +39.3 and +8.6 ps, scan shift
+3.61 ns, draws 48.25 mW (goals 47.763 to 48.728), drops 0.71% on VDD and
0.95% on VSS, and adds 896 cells with none moved and 228 nets rerouted. The
1.125 GHz gating layout passed last:

.. code-block:: text

   SIGNOFF PASS pmi_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

It keeps +39.6 ps of setup and +7.7 ps of hold and draws 44.95 mW (goals
44.05 to 45.85), 34.76 mW in the SRAMs, with 28 cells added, 9 removed,
none moved and 66 nets rerouted. All six layouts of run 037 have thus passed
their development sign-off runs.

Own checks
----------

On the 1.125 GHz spare layout, run one by one from ``make VARIANT=spare
own_checks`` while its gating layout's sign-off run was still to come:

.. code-block:: text

   PASS SLVT 5116 of 61401 cells, 8.3% (at most 28%); LVT 56285, RVT 0
   SCAN PASS: 9 chains
   XCHECK PASS 39224 core cycles checked, 6 words
   PASS views in views: 370 ports, 265 north and 105 west pins, ... 0 failed
   GATE ENABLE CONE PASS
   PASS reach: 0 of 11339 registers beyond 25.0 um; worst 21.06 um, ... of cluster 48
   PASS hand-off timing against sign-off: 0 gaps over 1.0 ps or unread figures
   PASS pulse width against the netlist: 48 figures compared, 0 over 1.0 ps, largest gap 0.32 ps
   PASS Liberty port arcs against the netlist: 16986 figures compared, 0 over 1.0 ps or unread, 6809 optimistic by up to +0.20 ps
   path report: build/spare/paths/single_cycle_SS.rpt, 0 failures
   Stall endpoints: 274 on this layout, 274 on the released layout, 0 gained, 0 lost

The path report on sign-off's parasitics gives the stall +210.6 ps at SS
(the base layout +221.0 ps, against ``u_cov_sb0``'s address, whose clock the
gate moves), the ``u_iter`` broadcast +445.3 ps and ``hold_in`` +111.3 ps,
none shaped by an exception. On the base layout of the 1.125 GHz grade the
floorplan check, the SLVT share (5,105 of 60,556 cells, 8.4%), the scan and
reset checks and the path report passed. The comparisons with the gating
layout ran after its sign-off run (below).

``make VARIANT=eco own_checks`` of the 1.125 GHz gating layout passed
(SLVT 8.4%, nine chains, the reset check, the path reports, the gate enable
cones, every macro pin within its bound) with the clock arrival comparison
OPEN, as its pending row lists; ``make VARIANT=spare clock_compare`` and
``macro_pin_compare`` of the spare layout against it then passed:

.. code-block:: text

   MISS SS: u_cov_sb0.u_macro/clk moved -8.01 ps, over 5 ps
   MISS SS: u_cov_sb1.u_macro/clk moved -5.51 ps, over 5 ps
   MISS SS: u_cov_wb0.u_macro/clk moved -6.69 ps, over 5 ps
   MISS SS: u_cov_wb1.u_macro/clk moved -5.95 ps, over 5 ps
   MISS SS: u_eig0.u_macro/clk moved -6.00 ps, over 5 ps
   MISS SS: u_est_buf.u_macro/wclk moved -5.07 ps, over 5 ps
   MISS FF: u_eig1.u_macro/clk moved +6.18 ps, over 5 ps
   MISS FF: u_eig2.u_macro/clk moved +8.62 ps, over 5 ps
   macro pin timing: PASS, every macro pin keeps its bound in both modes
   spare against gating: clock arrivals: PASS, largest moves SS +0.25 ps ..., macro pins +0.01 ps; FF +0.26 ps ...
   spare against gating: macro pin timing: PASS, every macro pin keeps its bound in both modes

The spare layout's path report equals the gating layout's in the stall
classes (+210.6 ps at SS, +14.8 ps hold at FF). The largest loss of any
endpoint class to the spares is 1.0 ps, a ``u_cov_sb0`` read into lane 0's
own operand (+125.0 to +124.0 ps), at the 1 ps bound of ``spare_stall_coupling``
to the report's 0.1 ps, so that row stays open.

At 1.2 GHz ``make GRADE=1200 own_checks`` and ``make GRADE=1200
VARIANT=eco own_checks`` passed (SLVT 12.8%, nine chains, the reset check,
the path reports, the gate enable cones, every macro pin within its bound),
and the clock arrival comparison reports OPEN, as its pending row lists:

.. code-block:: text

   MISS SS: u_cov_sb1.u_macro/clk moved +6.17 ps, over 5 ps
   MISS SS: u_cov_wb1.u_macro/clk moved +5.08 ps, over 5 ps
   MISS SS: u_eig1.u_macro/clk moved -6.12 ps, over 5 ps
   MISS SS: u_eig2.u_macro/clk moved -5.12 ps, over 5 ps
   MISS FF: u_cov_sb1.u_macro/clk moved +6.79 ps, over 5 ps
   MISS FF: u_cov_wb1.u_macro/clk moved +5.45 ps, over 5 ps
   macro pin timing: PASS, every macro pin keeps its bound in both modes

``make GRADE=1200 VARIANT=spare own_checks`` passed whole:

.. code-block:: text

   PASS SLVT 7855 of 62208 cells, 12.6% (at most 28%); LVT 54353, RVT 0
   SCAN PASS: 9 chains
   PASS hand-off timing against sign-off: 0 gaps over 1.0 ps or unread figures
   PASS pulse width against the netlist: 48 figures compared, 0 over 1.0 ps, largest gap 0.50 ps
   PASS Liberty port arcs against the netlist: 16986 figures compared, 0 over 1.0 ps or unread, 2370 optimistic by up to +0.18 ps
   clock arrivals: PASS, largest moves SS +0.18 ps ..., macro pins +0.01 ps; FF +0.13 ps ..., macro pins +0.01 ps
   macro pin timing: PASS, every macro pin keeps its bound in both modes
   PASS reach: 0 of 11339 registers beyond 25.0 um; worst 20.63 um, ... of cluster 31

Its path report on sign-off's parasitics gives the stall +221.5 ps, the
``u_iter`` broadcast +334.8 ps and ``hold_in`` +86.0 ps at SS, each the same
as the gating layout's; no endpoint class of the spare layout is more than
0.9 ps under the gating layout's (an egress entry gate, at +426 ps), and no
macro pin more than 0.03 ps.

On the flow's extraction, before sign-off, the spare layouts keep the gating
layouts' worst stall paths (+219.1, +205.0 and +224.8 ps at 1.125 GHz) and
move no stall endpoint class by more than 0.3 ps (0.8 ps at 1.2 GHz, an
egress entry gate at +426 ps).

What was not run
----------------

* Only three DRC draws of each spare layout were made: sign-off's own and
  ``signoff run CONFIG --only drc --seed N`` for seeds 1 and 4. With
  ``scripts/drc_windows.py --change`` they checked 111 of the 176 windows
  that the 1.125 GHz spares changed and 105 of 172 at 1.2 GHz, 0 violations
  in all (148 and 145 distinct windows). The rest stays in
  ``drc_change_windows``.
* The faults planted only at the release bars did not run.
* ``make hold_compare`` was not run.
* Four lanes, which the RTL is not built with.
