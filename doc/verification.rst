PMI engine verification
=======================

The top-level testbench ``pmi_engine_tb`` puts ``pmi_engine`` in place as
``dut`` and works it through its ports only. It was written from the PMI engine
interface specification and the PMI engine specification, without the RTL. The
expected report words come from the reference model, which writes them into
``tests/cases/`` (``make cases``). Every run compares every egress word with
those files, and a set of port rules is checked in every cycle of every run.

The bench builds with Verilator (``--binary --timing``) and also runs in the
four-state simulator (``make sim TEST=NAME``, or ``make sim_all`` for every
run, see ``tools/``). It needs no DPI, writes no file and reaches nothing inside
``dut``. A second, small testbench checks in the four-state simulator that no
control output is unknown after reset (``make xcheck``).

Testbench
---------

=========================  ===================================================
File                       Contents
=========================  ===================================================
``tb/pmi_tb_pkg.sv``       register map and reset values, the limits that the
                           bench checks, the fields of a case configuration
                           line, and the seeded generator
``tb/pmi_tb_checker.sv``   ``pmi_tb_checker``: the stream, APB and reset rules,
                           checked at every clock edge
``tb/pmi_engine_tb.sv``    ``pmi_engine_tb``: clocks, resets, the ingress
                           master, the egress sink, the hold source, the APB
                           master, the scoreboard and the tests
=========================  ===================================================

The clocks are ``core_clk`` at ``+period_ns`` (0.889 ns unless given) and
``apb_clk`` at 5 ns, started 1.7 ns late so that the two have no fixed phase.
Both resets are low from time zero for at least 40 ns. Every input changes on
the falling edge of its own clock, each reset edge lands a quarter period after
a rising edge of its clock, and every output is sampled at the rising edge, so
the design sees clean set-up and hold. ``scan_en``, ``scan_mode`` and
``scan_in`` stay at zero.

The ingress master takes beats from a queue. It can leave ``s_axis_tvalid``
low for random stretches (1 to 16 cycles, sometimes 20 to 531), and it drives
random data on the idle bus so that a beat without valid would show. Once it
offers a beat it keeps it until it is taken. The egress sink holds
``m_axis_tready`` high, low, or random with long low stretches (100 to 1,500
cycles at random, and 500 to 3,000 cycles as the first word of a report is
offered at half the reports). The hold source drives ``hold_in`` off, high on
a random quarter of cycles, or as single-cycle pulses every N cycles. All
random choices come from one seeded generator (``+seed=N``), so a run repeats
exactly in either simulator.

Case files
~~~~~~~~~~

A case is four files, ``NAME.in.hex`` (beats), ``NAME.out.hex`` (words),
``NAME.cfg.hex`` (one line a report: ``THRESH``, ``RANK2``, the expected
``STEPS_MAX`` and ``S``) and ``NAME.len.hex``. The bench splits the beats into
reports at the sixteenth beat of each vector that carries
``s_axis_tuser[1]``, counts their subbands and vectors, and fails if the case
files disagree with themselves (subband count against ``S``, ``tlast`` on the
last word of each report).

Before a report starts the bench programs ``CTRL`` and ``THRESH`` from its
configuration line and reads them back. In back-to-back runs the next report's
settings are written only after the report before it has taken its snapshot
(20 ``apb_clk`` cycles after its first vector is taken, past the bound that the
interface gives for the copy) and after the report before that has finished.

Word 0 carries the number of reports finished since the core reset. The bench
sends some reports more than once, or after a reset, so it sets that field to
its own count of reports sent since the last core reset. Every other bit is
compared as the file gives it.

Checks in every run
-------------------

==========================================  ==================================================
Check                                       Rule
==========================================  ==================================================
Egress words                                every word taken equals the next expected word,
                                            ``tlast`` included, and no word comes that is not
                                            expected
Egress handshake                            once ``m_axis_tvalid`` is high it stays high with
                                            the same ``tdata`` and ``tlast`` until taken
Egress under hold                           ``m_axis_tvalid`` does not rise in a cycle in which
                                            ``hold_q`` (``hold_in`` at the edge before) is high
Ingress under hold                          ``s_axis_tready`` is low in every cycle in which
                                            ``hold_q`` is high
Ingress master                              the bench keeps each offered beat unchanged until it
                                            is taken
Known values                                ``s_axis_tready`` and ``m_axis_tvalid`` are never
                                            unknown after reset, ``m_axis_tdata`` and
                                            ``m_axis_tlast`` never while ``m_axis_tvalid`` is
                                            high, and the APB outputs never in an access
Core reset                                  ``s_axis_tready`` and ``m_axis_tvalid`` are low from
                                            the moment ``core_rst_n`` falls, at every edge while
                                            it is low, and at the first two edges after it rises
APB reset                                   ``apb_pready`` is low from the moment ``apb_rst_n``
                                            falls, at every edge while it is low, and at the
                                            first two edges after it rises
APB timing                                  an access out of reset takes no wait state
Status after every report                   20 ``apb_clk`` cycles after the last word is taken,
                                            ``STATUS.REPORTS`` equals the reports sent since the
                                            core reset, ``BUSY`` is low when no report is open,
                                            ``FRAMING_ERR`` and ``SB_OVERFLOW`` are what the
                                            beats sent since the core reset call for, and unused
                                            bits are zero
Performance after every report              ``PERF.TURN_MAX`` is at most 128, and at least 1
                                            when a solve took more than one step;
                                            ``STEPS_MAX`` equals the value in the case file
Lane count                                  ``PARAMS.LANES`` is 2 or 4, and every cycle budget
                                            below scales with it
Watchdog                                    a report not finished within its budget fails the
                                            run, and so does a run past 3,000,000 core cycles
==========================================  ==================================================

The budget of a report is ``20,000 + 1,500 V + 6,000 (S + 1)`` cycles for
``V`` vectors and ``S`` subbands at four lanes, twice that at two lanes, and
three times that again under hold, gaps or back-pressure. It is far above the
throughput table of the PMI engine specification, section Throughput, so it
only catches a hang.

A run ends with ``BENCH PASS`` when no check failed, or with ``BENCH FAIL``,
the error count and the first error, followed by a fatal stop.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What it does and shows
     - Design review case
   * - ``workload``
     - The 3-subband, rank-2, 12-vector report at full ingress rate, the egress
       always ready and no hold, then nothing. Prints ``FIGURE report_cycles``
       (first beat taken to the ``tlast`` word taken) and ``FIGURE lanes``
       (from ``PARAMS``), and fails if ``report_cycles * lanes`` exceeds
       180,000. It is the power workload.
     - stall flags of the wrong sense (the report must finish with no traffic
       after it), covariance update throughput
   * - ``hold``
     - The workload report three times: with ``hold_in`` high on a seeded
       random quarter of the cycles, then single-cycle pulses every 7 cycles,
       then every 11, so that a stall lands in the cycle after every kind of
       macro read. Bit-exact each time.
     - stall replay after a macro read, egress under hold
   * - ``rank1``
     - Four subbands at rank 1.
     - none in particular
   * - ``sb19``
     - Nineteen subbands under random egress back-pressure, then the same
       report with two more subbands after the nineteenth, which must give the
       same words and set ``SB_OVERFLOW``.
     - none in particular
   * - ``saturation``
     - A 40,000 peak entry, 70 full-scale vectors in a subband and a saturated
       wideband matrix.
     - block exponent of a peak entry and of a saturated entry, subband
       saturation
   * - ``threshold``
     - The same channels at ``THRESH`` = 2^20 - 1 (one step a solve) and at 0
       (the eight-step cap), with ``STEPS_MAX`` checked against the case file.
     - none in particular
   * - ``directed``
     - A muted subband and the two-port ``h = (1, j)`` cross terms, then a
       report whose subbands carry each path alone and without noise, so that
       the coefficients of the other beams are zero. Last, a short
       report whose first vector has ``tlast`` on beat 4 and not on beat 16,
       which must give the same words and set ``FRAMING_ERR``.
     - conjugate covariance, cross terms, zero norm of a muted subband
   * - ``flow``
     - Three reports back to back with different settings, random ingress gaps
       inside vectors, random data on the idle bus, random ``tuser`` on beats
       other than the sixteenth, and egress back-pressure with long stretches.
       The source also pauses for 4,000 cycles after the tenth beat of every
       third vector, so the sequencer waits on a half-filled slot with the
       ingress need asserted. A copy of the RTL whose estimate buffer writes
       wait on the stall fails this run at report 0, word 0.
     - ingress stall that froze the buffer, egress back-pressure, stall flags
       of the wrong sense
   * - ``resets``
     - Each reset alone in mid-traffic and both together, at their minimum
       lengths (see below).
     - core reset alone and the configuration, cut stream
   * - ``sweep``
     - A core reset of minimum length started at each core cycle from 52 to 123
       after the first beat of a report, each followed by a clean report that
       must match.
     - core reset alone and the configuration
   * - ``apb``
     - Register access and errors, status reads during a core reset, a write
       during a report, and a core reset alone mid-report followed by a report
       under ``THRESH`` = 5 at rank 1.
     - core reset alone and the configuration
   * - ``registers``
     - Four parts, each from both resets and each with its own error count.
       An APB reset of 20, 200 or 2,000 ns falls 0 to 23 core cycles after a
       report's first beat (72 placements, the report start moved by a step
       prime to the status loop), and the eight reads of ``STATUS`` after the
       release must return zero or the running report's status, never the
       idle status from before it. A one-vector report queued behind the
       ``workload`` report, with ``CTRL`` and ``THRESH`` rewritten 2,000 cycles
       after its first vector is in, must run at rank 2 and ``THRESH`` =
       0x40. A report under full back-pressure must leave ``REPORTS`` at 0
       until its last word is taken. Five reports in flight (a last word in
       the output register, a whole report in the FIFO, one in the beam fit
       and two in the slots) must keep ``BUSY`` high.
     - status copy after an APB reset, a queued report's snapshot, ``REPORTS``
       before the last word, ``BUSY`` with four or five reports in flight

The solver turnaround case of the first review is covered by the
``TURN_MAX`` check after every report of every run, and the AXI4-Stream cases
by the stream checks of every run. The lane count case is covered by the
throughput goal, which the ``workload`` figures feed.

Resets
~~~~~~

The interface specification, section Resets, gives each reset a minimum of 4
cycles of its own clock and says that no port takes a transfer while the logic
behind it is in reset. A reset ends when its two-flop synchronizer releases,
two edges after the pin rises, so "the first cycle after a reset" is the
earliest cycle in which the interface lets a transfer start. The ``resets`` run
goes through these phases, and every report in it must match:

#. A core reset alone while the ingress is halfway through a vector. An
   ingress beat is offered in the first cycle after ``core_rst_n`` rises and
   must be taken at exactly the third edge.
#. A core reset alone of 4 cycles while the report is in the solver. No word
   of it may appear afterwards, ``CTRL`` and ``THRESH`` keep their programmed
   values, and the next report matches.
#. A core reset alone of 4 cycles while the egress holds an offered word under
   back-pressure. ``m_axis_tvalid`` must fall with the reset and the word must
   never come.
#. An APB reset alone of 4 cycles in the access phase of a read, during a
   report at rank 1 and ``THRESH`` = 5. The report finishes on its snapshot,
   the registers read their reset values, and the first access has its set-up
   phase at the third ``apb_clk`` edge after the release and completes without
   a wait state.
#. An APB reset held while the core waits for its snapshot, with non-reset
   settings programmed before it and a write to ``THRESH`` attempted during
   it. The write must not complete, and the report must run on the reset values.
#. Both resets together at their minimum lengths in mid-report. The registers
   return to their reset values and the next report matches.

The ``sweep`` run covers a core reset in each cycle of the snapshot handshake
and of the status handshake. A write swept over the report start showed the
snapshot copy at about 82 core cycles after the first beat, so the handshake
runs from about cycle 64 to about cycle 115, and the status handshake, which
repeats about every 50 core cycles, goes through all its phases in the
window. The cut report runs on other settings (the opposite rank and another
threshold) than the clean report after it, so a stale snapshot would show in
the clean report's words.

The random start state that the resets must also clear comes from the
simulators: Verilator starts every register at a random value, and the
four-state simulator starts them unknown. The gate-level runs of sign-off add
random and all-ones starts.

Results
-------

Results on the RTL of commit 1d6ed9c (LANES = 2) with the case files of the
current generator, in Verilator as sign-off runs them (``signoff run
signoff/pmi_engine.toml --only lock,design,bench``). Every run also passes in
the four-state simulator (``make sim_all``, 46 s for all eleven).

===================  ========  ==================================  ======
Run                  Result    Report cycles                       CPU s
===================  ========  ==================================  ======
``workload``         pass      56,984 (113,968 lane-cycles)        0.5
``hold``             pass      75,972, 66,468 and 62,674           1.2
``rank1``            pass      35,838                              0.3
``sb19``             pass      163,874 and 162,829                 1.4
``saturation``       pass      1,283,825                           5.3
``threshold``        pass      21,702 and 58,422                   0.5
``directed``         pass      53,566, 78,744 and 16,897           1.0
``flow``             pass      38,506, 43,023 and 53,624           0.8
``resets``           pass      six reports, 16,897 to 17,524       1.0
``sweep``            pass      72 resets, 72 clean reports         5.4
``apb``              pass      17,524 and 16,897                   0.3
===================  ========  ==================================  ======

Sign-off's bench check passes 15 of 15 items, and the runs take 17.5 s of
simulation together. ``TURN_MAX`` is 81 in every report that has a multi-step
solve.

On the RTL with the register interface fix every run passes, and sign-off's
bench check of the base configuration passes 16 of 16 items with the
``registers`` run added (77 reports, 10.7 s of CPU). The words are the same in
every run. A report queued behind another now starts as soon as the engine is
free instead of after its snapshot handshake, so the report cycles of queued
reports change: ``threshold`` 21,702 and 58,405, ``directed`` 53,566, 78,729
and 16,897, and ``flow`` 38,506, 41,086 and 54,512. Every other figure of the
table stands. On the design without the fix, with the same testbench, sign-off's
simulator finds 22, 6, 2 and 12 errors in the four parts of ``registers``
(``apb_reset_status``, ``queued_snapshot``, ``reports_count`` and
``busy_five``), the APB reset sweep finding the old copy in 11 of its 72
placements, and the four-state simulator finds the same at 889 and 833 ps.

The first version of this plan listed ``resets`` and ``apb`` as failing,
because ``PARAMS`` read 0x00000002 against a documented reset value of
0x00000004. The interface specification now gives 0x00000002, the value of
the two lanes that are built, and the bench expects it.

Four-state reset check
----------------------

``pmi_xcheck_tb`` (``tests/xcheck/pmi_xcheck_tb.sv``) is a testbench of its
own, outside sign-off's runs, and ``make xcheck`` runs it in the four-state
simulator, where every register and net starts unknown. It holds both resets
from time zero and releases them separately (core after 10 cycles, APB after
8). It then sends the 16 beats of case ``resets`` with random gaps, and drives
``s_axis_tdata``, ``s_axis_tuser`` and ``s_axis_tlast`` unknown between beats.
``hold_in`` is high on a random eighth of the cycles and ``m_axis_tready`` low
on a random quarter, and the APB master reads every register, writes
``THRESH``, reads an unlisted address and writes ``ID``. After that report, both
resets fall together for 4 ``apb_clk`` cycles in the middle of a second
report, and a third report runs after the same register traffic.

From the release of each reset to the end of the run, these outputs are
checked at every rising edge of their clock:

=================================  =============================================
Output                             Must be known
=================================  =============================================
``s_axis_tready``                  always
``m_axis_tvalid``                  always
``m_axis_tlast``                   always
``m_axis_tdata``                   while ``m_axis_tvalid`` is high
``apb_pready``, ``apb_pslverr``    always
``apb_prdata``                     in an access that completes
=================================  =============================================

The run ends with ``XCHECK PASS`` or with ``XCHECK FAIL``, the error count and
the first error, and a fatal stop, so the simulator exits 1. A watchdog ends a
run that passes 600,000 core cycles.

On the RTL it passes in about 1 s::

   XCHECK PASS 39224 core cycles checked, 6 words
   xcheck: simulator exit 0

To show that it fails on a bad design, it was run on a copy of the RTL in which
the reset of ``out_valid`` in ``pmi_egress`` (the flop behind
``m_axis_tvalid``) was taken out, with ``RTL_FILES`` pointing at the copy::

   ERROR 11.112 ns cycle 12: m_axis_tvalid is x
   XCHECK FAIL 399 errors, first: m_axis_tvalid is x
   xcheck: simulator exit 1

``m_axis_tvalid`` is unknown from the first edge after the release, and
``make xcheck`` fails.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the benches must catch 26 and 14 of them. The draw follows the text of the RTL,
which has not changed, so every run below saw the same mutants.

=============================================  ==================  ==============
Run                                            All modules         Control logic
=============================================  ==================  ==============
Case files of commit 1d6ed9c                   26 of 30            17 of 20
Second report in ``directed``                  27 of 30            17 of 20
=============================================  ==================  ==============

Both runs are ``signoff run signoff/pmi_engine.toml --only
lock,design,bench,mutants`` (the first with ``coverage`` in place of the first
three). One mutant of the all-modules draw was proved equivalent and replaced
in both. Sign-off's proof gave up on the six survivors below within its
time, because their cone reaches across the whole engine, so it still counts
them as survivors.

=======  ================================  ================================================  ==============
Mutant   Place                             Change                                            Result
=======  ================================  ================================================  ==============
2        ``pmi_beam_fit.sv:725``           bit 31 of ``5 * mag_im`` stuck at 0               cannot show
16       ``pmi_solver_multiply.sv:42``     bit 36 of the square of ``w_re[0]`` stuck at 0    cannot show
22       ``pmi_cos_table.sv:12``           bit 0 of lane 0's ``conj_re`` inverted            caught
29       ``pmi_beam_fit.sv:483``           ``serial_slot[1]`` inverted in the idle hold      cannot show
91       ``pmi_solver.sv:158``             ``seed_word[3]`` inverted at the flop             cannot show
94       ``pmi_solver.sv:395``             reset of the solver's ``valid`` lost              cannot show
109      ``pmi_beam_fit.sv:496``           load of ``strongest_im`` without busy and slot    cannot show
=======  ================================  ================================================  ==============

Mutant 22 is now caught. Inverting the lowest bit of lane 0's cosine adds or
takes 1 from the real part of every beam element on that lane, which moves a
coefficient by about one unit. Every decision in the old cases had more margin
than that. The second report of ``directed`` has subbands that carry one path
alone and without noise. The coefficients of the other selected beams are then
exactly 0, which gives phase index 0, and the mutant makes them one unit, which
gives another index. The model with the same bit inverted on lane 0's beams changes
words 3 to 5 of that report, and sign-off's run fails in ``directed``::

   case directed report 1 word 3: expected 0030001000110111 tlast 0, got 00300a1400110111 tlast 0

The other six can change no output for any input that the ports can give, so
no test can catch them. The reasons follow.

The RTL with the macro clock gating patch and the register interface fix has
other text, so sign-off draws other mutants on it. In the spare layout's
run of run 037 the benches catch 26 of 30 (one proved equivalent and
replaced) and 18 of 20 in control logic. The survivors are mutants 2, 16, 91
and those numbered 30 and 95 there (29 and 94 above), which are the changes
above, and one in the new code:

* Mutant 4 of that draw (``pmi_ctrl.sv:164``). Bit 0 of the state is stuck at 1
  in the compare that selects the queue head for ``rank2`` and ``thresh``, so
  the compare also holds in ``IDLE``, and the mutant may load them there from
  the queue head or from a setting just acknowledged. Nothing reads them
  between reports, since the report before has left its beam fit when the
  controller returns to ``IDLE``. The queue's own logic is not mutated, so
  the setting is pushed or stays at the head, and ``SNAP`` loads the same
  value again before the report starts. No word changes.

* Mutant 2. ``mag_im`` is ``|Im z|`` for ``z = w_i conj(w*)`` in the slot that
  sets the phase index, the only slot whose ``near_imag`` is used. The eight
  coefficients of a layer are projections of one eigenvector, of norm 2048
  (at most 2053 after rounding), on eight beams that are orthogonal up to the
  rounding of the cosine table. The largest eigenvalue of the Gram matrix of
  any four beams of a group is 67,060,776, 1.0003 times ``16 * 2047^2``, so the
  sum of ``|w|^2`` over a layer is at most ``67,060,776 * 2053^2 / 2^20``, or
  2.70e8, and ``|Im z| <= (|w_i|^2 + |w*|^2) / 2`` stays under 1.35e8. Five
  times that is under 6.8e8, far below 2^31 (2.15e9), so bit 31 of
  ``5 * mag_im`` is always 0. The largest ``|Im z|`` over all cases is
  124,118,775.
* Mutant 16. The squares feed ``N0`` and ``N1``. In the z0 sweep the operand is
  a 16-bit part. In the v sweep it is a part of ``v = z1 - e``, where ``e`` is
  the projection of ``z1`` on ``u0`` up to rounding, so a part of ``v`` is at
  most ``(|z1[i]| + |z1|) / 2``, about 154,000 for 16-bit parts of ``z1``. Its
  square is below 2.4e10, under 2^35, and bit 36 is always 0. The largest part
  of ``v`` over all cases is 32,800.
* Mutant 29. The inverted bit is the value that ``serial_slot`` holds while
  the serializer is idle, so the slot alternates between POWER and IMAG then.
  No item is valid in those cycles, the lane count is 0 so no finish flag is
  set, and ``real_hold`` loads only in a REAL slot, which the alternation never
  gives. The next lane result restarts the slot at POWER.
* Mutant 91. Every reader of ``seed_word`` (the counter's adder, the end test,
  the address and the compare that writes 2047) sees the same inverted bit.
  The seed phase still lasts 32 cycles and ends on 31, and writes each word of
  the half once with its right value, only in another order (8, 1, 10, 3 and
  so on). The first step reads ``u_iter`` after the last seed write either way.
* Mutant 94. While a reset holds, the sweep sequencer is idle, so ``issue`` is
  0 and ``valid`` shifts in zeros for at least six edges (four at the pin and
  two in the synchronizer). Only ``valid[6]`` and ``valid[7]`` can still be
  high after the release, for one or two cycles. They enable the accumulation
  of the norm, the inner product and the change, each of which is cleared by
  the first issue of its next sweep before it is read, and no write, since
  ``write_u`` takes ``valid[5]``.
* Mutant 109. The load of ``strongest_im`` also fires in the REAL and IMAG
  slots of lane 0, in idle cycles and at the edge of a new result, whenever
  the batch is the first subband batch of a layer. ``w_im`` changes only
  together with the batch, so each extra load writes the value the register
  already holds. After a core reset that leaves a stale first batch, the loads
  during the next report's search for ``i*`` are overwritten in the POWER slot
  of the next first batch, one cycle before a REAL slot reads the register.

Not checked
-----------

* A register write in the very ``apb_clk`` cycle of the snapshot copy. The
  copy cycle is not visible at the ports, so the order of that write against
  the copy is not pinned down.
* ``m_axis_tdata`` while ``m_axis_tvalid`` is low. AXI4-Stream leaves it
  free. ``m_axis_tlast`` is checked by the four-state reset check in every
  cycle.
* The four-state reset check runs in the four-state simulator only, because
  Verilator has no unknown values. It starts from unknown, not from random or
  all-ones states, which are left to sign-off's gate-level runs.
* The six mutants above that no input can reach.
* An APB reset in each cycle of the snapshot handshake. The ``registers``
  run places an APB reset at 72 points of the status handshake, not at each
  of its cycles, and which phases it meets depends on the cycles before it:
  run first after power-up it finds the old copy in 11 placements on the RTL
  without the register interface fix, at both clocks.
* A stale ``PERF`` after an APB reset, since a running report does not
  change ``PERF``.
* A write that misses a queued report reaching the report after it. The
  ``registers`` run checks the queued report, and no case file holds a report
  at rank 1 with ``THRESH`` = 0xFFFFF. The long report in front of it is the
  ``workload`` report (three subbands of four vectors), since no case holds
  three subbands of two vectors at rank 2 and ``THRESH`` = 0x40.
* That the second of five reports in flight holds its last word back in the
  beam fit. The ports do not show it, so the run waits 25,000 cycles and
  checks the state at the ports (80 beats taken, two words taken, a last
  word offered).
* Four lanes, since the RTL is built with two.
* Scan shift, which has its own simulation.

Scan shift
----------

The chains exist only after placement, so the shift simulation runs a netlist
of the block rather than the RTL. ``make scan_sim`` takes the placed netlist
(``build/place/3_place.v``) unless ``SCAN_NETLIST`` names another, for example
``make scan_sim SCAN_NETLIST=build/final/pmi_engine.v`` for the routed one.
The expected chains come from the stitch report in the placement log
(``SCAN_STITCH_LOG``, ``build/place/place.log`` by default).

The testbench ``pmi_scan_tb`` (``tests/scan/pmi_scan_tb.sv``) holds
``scan_mode`` and ``scan_en`` at 1, both resets high and every other input at
0, and runs both clocks at 10 ns, ``apb_clk`` 3 ns behind ``core_clk``. The
netlist runs in the four-state simulator with the kit's cell models, read from
the platform, and the project's models of the clock gate and the memories in
``rtl/sim``. Every flop starts unknown.

Each chain is fed its own sequence from a 32-bit LFSR, so that two chains
that are joined or crossed can be told apart. A bit is driven at the falling
edge of the chain's clock and ``scan_out`` is sampled 4 ns later, just before
the next rising edge, so a chain of N flops returns bit t at sample t + N.
Every chain shifts for the longest chain plus 256 cycles (1,651 cycles). The
measured length is the smallest delay at which the output equals the input, or
its complement, in every sample from there to the end, and the polarity tells
which of the two matched. An unknown sample rules a delay out. At least 64
samples must match, so a chain up to 192 flops too long is still measured.

The expected length is the one in the stitch report. The expected polarity is
taken from the netlist, because every SDFH inverts and repair can add inverter
pairs to a chain. ``scripts/scan_chains.py`` traces each chain from
``scan_out[k]`` back to ``scan_in[k]`` through the QN and SI pins of the scan
flops, buffers and inverters, and the polarity is the parity of the inverting
stages it counts. A chain passes when both the measured length and the measured
polarity equal the expected ones. The trace also fails the run by itself when
a chain is open or runs into another cell, when its flop count or its first
and last flop differ from the stitch report, when a scan flop is on no chain or
on two, and when the flops off the chains are not exactly the six of the reset
synchronizers.

The platform has Verilog for its RVT cells only. The script writes wrappers
under the LVT and SLVT names into ``build/scan_sim/``, each of which
instantiates the RVT model. The wrappers of sequential cells delay the output
by 10 ps, so that a flop behind a deeper branch of the clock tree or behind a
clock gate still samples the old value of the flop before it. Runs with zero
delay passed as well, and the delay only keeps the result independent of the
simulator's order of events.

Results
~~~~~~~

``make BUILD=build/scan scan_sim`` on the placed netlist
``build/scan/place/3_place.v`` passed in 5 s (trace and simulation).

=====  ============  ===========  =========  ========  ========  ======
Chain  Clock         Stitched     Inverting  Measured  Polarity  Result
=====  ============  ===========  =========  ========  ========  ======
0-6    ``core_clk``  1,394 each   1,394      1,394     true      pass
7      ``core_clk``  1,395        1,395      1,395     inverted  pass
8      ``apb_clk``   113          113        113       inverted  pass
=====  ============  ===========  =========  ========  ========  ======

The trace found all 11,266 scan flops on the chains and the six synchronizer
flops off them, and no chain gave an unknown sample after its length. The same
run on a netlist written from the clock-tree stage (``4_cts.odb``) also passed
with the same lengths and polarities. Repair had put 2 to 32 inverters, always
in pairs, on each ``core_clk`` chain there.

Each of these copies of the placed netlist made ``make scan_sim`` fail:

=========================================  ==================================  ===================================
Fault                                      Trace                               Simulation
=========================================  ==================================  ===================================
SI of the 701st flop of chain 3 left open  chain 3 has an open input           chain 3 shows no pattern, and 257
                                                                               unknown samples after 1,394
Flop 501 of chain 5 bypassed               1,393 flops traced, 1,394 stitched  chain 5 measures 1,393
Outputs of chains 0 and 1 crossed          each reaches the other's            chains 0 and 1 show no pattern
                                           ``scan_in``
SE of one flop on chain 4 tied low         passes                              chain 4 shows no pattern
=========================================  ==================================  ===================================

The last case shows what the simulation adds to the trace: a flop that does
not take SI in shift mode looks like a sound chain in the netlist.

Not checked
~~~~~~~~~~~

* Capture (``scan_en`` low in scan mode) and the path from D through a scan
  flop.
* Shift timing. The models have no delays besides the 10 ps, and the shift
  constraints are for static timing.
* The order of flops inside a chain. Two flops swapped within a chain keep its
  length and polarity.
* The reset bypass. Scan flops have no reset, so the shift does not depend on
  it.
* A run in Verilator. The testbench runs in the four-state simulator only.
* The routed netlist, which did not exist at the time of this run.

Macro clock gating ECO
----------------------

The ECO of release 1.5 is verified against its own RTL, the locked RTL with
``eco/macro_clock_gating.patch`` applied in ``build/gating/rtl``, and against
the released layout that it starts from. The first five checks below are
sign-off's, on the ECO's configuration (``signoff/pmi_engine_eco.toml``).
``make VARIANT=eco own_checks`` runs the next three, besides the SLVT share,
the scan shift simulation and the hand-off checks on the ECO's layout, and
the DRC window count is run on the folders of the DRC runs. CI runs the
configuration's lock, design and bench checks on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Check
     - What it shows
     - Run by
   * - Testbench on the patched RTL
     - the eleven runs of the testbench, ``hold`` among them, bit-exact
       against the model with gated macro clocks
     - sign-off's ``bench``
   * - Coverage and mutants
     - the bars of the released design, on the patched RTL, whose text
       differs from the locked RTL's, so the mutant draw differs too
     - sign-off's ``coverage`` and ``mutants``
   * - Equivalence
     - the ECO's final netlist against the synthesized patched copy
       (``make VARIANT=eco gating_synth``) and against the patched RTL
     - sign-off's ``equiv`` and ``rtl``
   * - Gate-level simulation
     - the testbench runs on the ECO's netlist
     - sign-off's ``gatesim``
   * - Frozen layout
     - the ports, pins, pin order, outline and placement of the released
       final DEF kept, with only the nine macro clock buffers excepted
     - sign-off's ``frozen``
   * - Four-state reset check
     - no control output unknown after reset, on the patched RTL
     - ``make VARIANT=eco gating_xcheck``
   * - Path report
     - the stall, broadcast and bank paths single-cycle with no exception,
       the stall's endpoints at SS and FF equal to the released layout's,
       which are written afresh first, every macro clock pin behind a gate,
       no gate enable on the stall, and each gate's enable slack at its own
       clock pin
     - ``make path_report VARIANT=eco``
   * - Clock arrivals
     - the clock arrival of every sink (registers, clock gates and macro
       clock pins) at SS and FF on sign-off's parasitics, the released layout
       against the ECO's. A sink that is in only one layout and is not one of
       the gates or removed buffers fails, as does an unparsed dump. A
       macro clock pin moved by more than 5 ps fails too, unless
       ``signoff/pending`` lists ``macro_clock_arrival``, which makes it a
       listed miss (OPEN), and a listed row with no such pin fails.
     - ``make clock_compare`` (``scripts/compare_clock_arrivals.py``)
   * - DRC windows of the change
     - every window of the die that holds a cell or a net wire that differs
       between the released and the ECO's final DEF is among the windows
       that the ECO's DRC runs checked
     - ``scripts/drc_windows.py --change``

In run 027 the bench passed 15 of 15, coverage gave 99.2% of lines and 98.5%
of branches, the mutants 90% (27 of 30) and 85% (17 of 20), and gate-level
simulation 22 of 22. The path report compared 272 stall endpoints at SS with
the released layout's and gave 0 failures at SS and FF, and the worst gate
enable had +199.0 ps of setup slack at SS. The largest move of a macro clock
pin in the clock comparison was +8.53 ps (``u_eig2``, late at FF), and six
pins moved by more than 5 ps. They are listed in ``signoff/pending``
(``macro_clock_arrival``), so the comparison gives OPEN. The DRC runs of run 028 checked
71 of the 78
windows of the change.

Spare layouts
-------------

From release 1.7 each grade's spare layout is checked against its gating
layout. Its equivalence reference stays the gating layout's synthesized
netlist, since the spares drive nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - What it holds
     - Where
   * - Frozen layout
     - the ports, netlist, clock tree, pins, pin order, outline and
       placement of the gating layout's final DEF kept, with the spare cells
       and nets excepted by name (``spare_*``)
     - sign-off's ``frozen``
   * - Spare clusters
     - every cluster holds its 14 cells, every register lies within 25 um
       of every cell of its nearest cluster, every spare input is on its
       cluster's tie net, which only its tie cell drives, and every spare
       output is open; a DEF that cannot be read or holds no spare fails
     - ``make spare_check`` (``scripts/check_spares.py``)
   * - Scan chains
     - the chains and the six unscanned flops as before, with the spare flops
       counted apart by name and failing if one is on a chain
     - ``make scan_sim``
   * - Clock arrivals
     - every sink of the gating layout against the spare layout; the spare
       flops and gates are accounted for only while they have no clock and
       no arrival
     - ``make clock_compare VARIANT=spare``
   * - Macro pins
     - every macro signal pin's slack held to the gating layout's bound
     - ``make macro_pin_compare VARIANT=spare``

In run 035 the spare check passed at both grades (farthest cells 21.17 and
21.38 um), and the clock arrival comparison found no sink moved by more than
0.21 ps and no macro clock pin moved at all. The comparison was seen to fail
on a dump that gave ``spare_00_dff0/CLK`` a clock.

Faults in the own checks
------------------------

The checks that sign-off does not make (``make own_checks``) are shown to
fail on a bad input inside sign-off's ``faults`` check. The faults
are the ``[[fault]]`` entries at the end of each configuration, with their
scripts and patches in ``tests/faults/``. From release 1.5 the released
layout's configuration (``signoff/pmi_engine.toml``) plants the first four
below. The ECO's configuration plants three of them on the ECO's build
(``turned_macro`` aside, since the ECO's own checks have no floorplan check),
the hand-off faults, since the views are the ECO's, and two of its own. Sign-off runs the check on a
clean copy of the project and its build, where it must pass, then plants the
fault in another copy and runs it again, where it must fail and print the
given text. The three of each configuration that need a layout are planted
only in a release run. The hand-off faults run in every whole run, since they
need only the hand-off views and the final netlist and parasitics, not the
sign-off run in progress, and so do the lost reset and the ECO's bench
fault.

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 30

   * - Fault
     - Check
     - What is planted
     - What the check printed
   * - ``turned_macro``
     - ``make check_floorplan``
     - u_eig1's memory turned from N to S (a half turn) in
       ``build/place/3_place.def``. The half turn keeps the macro's box, so
       only the orientation fails.
     - ``FAIL u_eig1 R180 (planned R0) at 151.092 106.92``
   * - ``slvt_overshare``
     - ``check_vt_share.py`` on the final DEF
     - 18,032 LVT cells of ``build/final/pmi_engine.def``, spread over the
       block, swapped for their SLVT twins
     - ``FAIL SLVT 24546 of 70129 cells, 35.0% (at most 28%)``
   * - ``crossed_chains``
     - ``make scan_sim`` on the final netlist
     - The SI nets of the first flops of chains 2 and 5 swapped in
       ``build/final/pmi_engine.v``, so that each chain starts from the
       other's ``scan_in``
     - ``FAIL chain 2: reaches input port scan_in[5]`` from the trace, no
       shifted pattern on chains 2 and 5, and ``SCAN FAIL: 2 of 9 chains``
   * - ``egress_lost_reset``
     - ``make xcheck``
     - The reset of ``out_valid`` in ``pmi_egress`` dropped, the bad input of
       the four-state reset check above
     - ``ERROR 11.112 ns cycle 12: m_axis_tvalid is x``
   * - ``swapped_reference``
     - ``make check_handoff_sdc``: the functional hand-off SDC at SS against
       the functional constraints, both timed in OpenSTA on the final
       netlist, the SDC part of ``make check_handoff`` without a sign-off run
     - The SS SDC of the functional mode given the FF SDC's reference
       registers, the case of one reference for every corner
     - ``reference of core_clk: constraints ... hand-off
       g_lane[1].u_lane.row_im[20]$_DFFE_PP_/CLK, late arrivals 267.162 and
       265.099 ps FAIL``, 2.1 ps gaps on hold and output setup, and ``FAIL
       hand-off timing against constraints: 5 gaps`` (run 020)
   * - ``moved_arc``
     - ``make check_handoff_view``: the functional Liberty view at SS against
       the final netlist, both timed in OpenSTA at the SDC's slews and loads,
       the Liberty part of ``make check_handoff`` for one mode and corner
       without a sign-off run
     - Every value of the setup table of ``apb_paddr[0]`` rising in
       ``build/handoff/pmi_engine_slow.lib`` raised by 2 ps
       (``tests/faults/move_arc.py``)
     - ``FAIL func slow sdc setup apb_paddr[0] rise against apb_clk: netlist
       2067.34 ps, Liberty 2065.22 ps, gap -2.12 ps`` and ``FAIL Liberty port
       arcs against the netlist: 1413 figures compared, 1 over 1.0 ps or
       unread`` (run 021)
   * - ``moved_width``
     - ``make check_handoff_view``, as above, which also compares each clock
       pin's narrowest high and low pulse on the view's top with the
       netlist's
     - Every value of the high-pulse width table of ``core_clk`` in the
       functional Liberty view at SS raised by 2 ps
       (``tests/faults/move_arc.py`` with ``width``)
     - ``FAIL func slow sdc pulse width high of core_clk: netlist 383.61 ps,
       Liberty 381.69 ps, gap -1.91 ps`` and ``FAIL pulse width against the
       netlist: 4 figures compared, 1 over 1.0 ps`` (run 024, by hand on the
       1.125 GHz grade)
   * - ``moved_start_cell``
     - sign-off's ``frozen`` check of the ECO
     - Cell ``_097315_`` of the ECO's final DEF moved by two sites along its
       row (``tests/faults/move_cell.py``), a placed cell of the released
       layout that the ECO must keep
     - ``frozen:placement: 1 changes: _097315_ (was 36.342 82.08 R0, is 36.45 82.08 R0)`` (run 029)
   * - ``macro_gate_write_enable``
     - sign-off's ``bench`` on the patched RTL
     - The clock gate of each covariance bank enabled by the write enable in
       place of the access enable (a patch of the ECO's patch), so a bank
       read gets no edge and its word is never read out
     - ``BENCH FAIL 6 errors, first: case workload report 0 word 0: expected 0000000020796a36 tlast 0, got 0000000020709810 tlast 0`` (run 027)
   * - ``spare_output_connected``
     - sign-off's ``frozen`` check of the spare layout
     - The output of ``spare_00_nand0`` put on the first functional net of
       the spare layout's DEF (``tests/faults/connect_spare_output.py``)
     - ``fail netlist: 3 changes: _067178_ (was INVx1_ASAP7_75t_L
       A=u_regs.prdata_q[0]$_DFFE_PP_.QN, is INVx1_ASAP7_75t_L
       A=spare_00_nand0.Y+u_regs.prdata_q[0]$_DFFE_PP_.QN), ...`` (run 035, planted by hand)
   * - ``cluster_removed``
     - ``make spare_check``
     - Cluster 56 taken out of the spare layout's DEF
       (``tests/faults/remove_cluster.py``); cluster 00 is not used, since
       every register keeps a cluster within reach without it
     - ``FAIL reach: 152 of 11272 registers beyond 25.0 um; worst 39.34 um``
       (run 035, planted by hand)
   * - ``spare_input_open``
     - ``make spare_check``
     - ``spare_00_dff0/CLK`` taken off its tie net
       (``tests/faults/open_spare_input.py``)
     - ``FAIL tie nets: 57 clusters, 1823 of 1824 spare inputs on their own
       cluster's tie net, 1 fault`` (run 035, planted by hand)

The 1.2 GHz grade's configuration (``signoff/pmi_engine_1200.toml``) plants
the first seven in its own build folder, with ``GRADE=1200`` on each command.
``moved_width`` is now planted in the ECO's configuration too, so the
1.125 GHz views have a pulse-width fault of their own. The ECO's
configuration plants every fault on the ECO's build in ``build/gating/``.
From release 1.7 the spare configurations plant the moved start cell, the
three spare faults, the SLVT share, the crossed chains and the hand-off
faults on the spare build, and the gating configurations keep the others. In
run 035 the two frozen faults and the two spare-check faults were planted by
hand in copies of the DEF, since a run without ``--release`` plants only the
hand-off faults; each failed as the table shows.

The release runs of 1.0 and 1.1 (runs 010 and 016) planted the first four
and caught each one (``faults``, 4 of 4 items in 35 s), and the release run of
1.2 (run 020) all five (5 of 5 in 133 s), and that of 1.3 (run 022) all six
(6 of 6 in 525 s). The release run of 1.5 (run 029) caught
4 of 4 on the released layout's configuration and
8 of 8 on the ECO's. A whole run without
``--release`` plants only the lost reset, the swapped reference and, from
release 1.3, the moved arc.

The project's other scripts that pass or fail were each seen to fail once on
a bad input, outside sign-off: the path report on constraints with a
multicycle path added from ``hold_q`` (run 007), the hand-off timing
comparison on a hand-off SDC with one budget changed, and the view check on
views with two pins swapped, a clock flag removed and a pin moved (run 009).
The hold comparison failed on a missing SPEF, an unparsed slack and a cut
table (run 012), and the scan reorder after the clock tree stopped on a chain
cut at its first and at its second flop (run 013). The view check failed on
views without one of the six SDCs and with a shift-mode Liberty pin renamed,
the Liberty port-arc comparison fails on the release layout itself and passed
on a netlist figure set compared with itself, and the DRC window count failed
on two cuts of one window (run 018). The Liberty writer stopped on an arc that
its probe top did not time (``core_rst_n`` against ``apb_clk``, while the
probe read one path an endpoint) and on a table with one point of four (a
trial grid whose first reading was dropped later), and the port-arc
comparison failed on the moved arc above (run 021).
