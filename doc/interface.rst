PMI engine interface
====================

This is what the engine shows at its ports and registers. The algorithm and
the report fields are in the PMI engine specification (sections "Report flow"
and "Report words"). Everything here is seen at the pins, so a testbench can be
written from it alone.

Ports
-----

=================  ====  =====  =========  ==============================================
Port               Dir   Width  Clock      Use
=================  ====  =====  =========  ==============================================
``core_clk``       in    1                 engine clock, 889 ps
``core_rst_n``     in    1      async      engine reset, active low
``apb_clk``        in    1                 register clock, 5 ns, asynchronous to ``core_clk``
``apb_rst_n``      in    1      async      register reset, active low
``s_axis_tdata``   in    192    core_clk   ingress beat: eight complex estimates
``s_axis_tuser``   in    2      core_clk   [0] last vector of a subband, [1] last vector of the report
``s_axis_tlast``   in    1      core_clk   last beat of a vector
``s_axis_tvalid``  in    1      core_clk   ingress valid
``s_axis_tready``  out   1      core_clk   ingress ready
``hold_in``        in    1      core_clk   stream switch hold
``m_axis_tdata``   out   64     core_clk   report word
``m_axis_tlast``   out   1      core_clk   last word of a report
``m_axis_tvalid``  out   1      core_clk   egress valid
``m_axis_tready``  in    1      core_clk   egress ready
``apb_psel``       in    1      apb_clk    APB select
``apb_penable``    in    1      apb_clk    APB enable
``apb_pwrite``     in    1      apb_clk    APB write
``apb_paddr``      in    12     apb_clk    byte address
``apb_pwdata``     in    32     apb_clk    write data
``apb_prdata``     out   32     apb_clk    read data
``apb_pready``     out   1      apb_clk    ready
``apb_pslverr``    out   1      apb_clk    error response
``scan_en``        in    1                 scan shift enable, 0 in functional mode
``scan_mode``      in    1                 scan mode, 0 in functional mode
``scan_in``        in    9                 chain inputs: [7:0] ``core_clk`` chains, [8] the ``apb_clk`` chain
``scan_out``       out   9                 chain outputs
=================  ====  =====  =========  ==============================================

Ingress stream
--------------

The ingress is an AXI4-Stream slave. A transfer happens on a rising edge of
``core_clk`` with ``s_axis_tvalid`` and ``s_axis_tready`` both high. A vector
is exactly 16 beats. Beat ``b`` carries ports ``2b`` and ``2b + 1``, each for
the four Rx, as eight complex values: value ``v`` (0 to 7) sits in bits
``24v + 23 : 24v``, with I in the low 12 bits and Q in the high 12, for port
``2b + v / 4`` and Rx ``v % 4``.

``s_axis_tlast`` must be high on the sixteenth beat and low on the others.
The engine counts beats and ends each vector on the sixteenth beat, whatever
``s_axis_tlast`` says; a beat whose ``s_axis_tlast`` disagrees with the count
sets the sticky flag ``FRAMING_ERR``. ``s_axis_tuser`` is read on the
sixteenth beat only.

``s_axis_tready`` is low while ``hold_q`` is high (``hold_in`` one cycle
earlier), while both estimate slots are full, while the engine takes the
previous beat into its buffer (a beat is written as four words, so the
ingress takes at most one beat every four cycles), and from the cycle in which
``core_rst_n`` falls until two cycles after it rises. It is high at every
other time. The source may pause
at any beat; ``s_axis_tvalid`` may rise and fall freely, as AXI4-Stream allows
(once high it should stay high until the transfer, and the engine does not
depend on that).

Egress stream
-------------

The egress is an AXI4-Stream master with the report words of the
specification, ``2 + S`` words a report, ``m_axis_tlast`` on the last. Once
``m_axis_tvalid`` is high it stays high, with the same data, until the word is
taken (``m_axis_tready`` high at an edge). A new word is loaded into the
output register only at an edge at which ``hold_in`` is low, so no new word
appears while ``hold_q`` is high: ``m_axis_tvalid`` does not rise, but a word
already offered stays and can be taken. ``m_axis_tvalid`` is low from the cycle in which
``core_rst_n`` falls. The sink may hold ``m_axis_tready`` low for any time; the
engine then stalls and keeps every result.

Hold
----

``hold_in`` is sampled at each rising edge of ``core_clk``. One edge later the
engine's pipeline stops, and it resumes one edge after ``hold_in`` is seen
low. The results do not depend on when or how often ``hold_in`` is high; only
the report's completion time moves.

Registers
---------

The registers are on APB at byte addresses in ``apb_clk``. Every access takes
two cycles (``apb_pready`` is high in the access phase) with no wait state,
except during an APB reset, when ``apb_pready`` is low.

=======  ==============  ======  ===========  ===============================================
Address  Name            Access  Reset        Fields
=======  ==============  ======  ===========  ===============================================
0x000    ``ID``          RO      0x504D4901   block identifier
0x004    ``CTRL``        RW      0x00000001   [0] ``RANK2``: 1 for rank 2, 0 for rank 1
0x008    ``THRESH``      RW      0x00000040   [19:0] change threshold of the solver
0x00C    ``STATUS``      RO      0x00000000   [15:0] ``REPORTS``, [16] ``BUSY``, [17] ``FRAMING_ERR``, [18] ``SB_OVERFLOW``
0x010    ``PERF``        RO      0x00000000   [7:0] ``TURN_MAX``, [11:8] ``STEPS_MAX``
0x014    ``PARAMS``      RO      0x00000002   [3:0] ``LANES``, MAC lanes built (2)
=======  ==============  ======  ===========  ===============================================

Bits outside the listed fields read as zero, and writes to them have no
effect.

* ``REPORTS`` counts the reports whose last word has been taken since the core
  reset. ``BUSY`` is high from a report's first accepted beat until its last
  word is taken, for any number of reports in flight (the engine holds up to
  five). The flags are sticky until the core reset. ``FRAMING_ERR`` is set by
  the edge that takes the bad beat, and ``SB_OVERFLOW`` when the engine has
  finished the nineteenth subband of a report that goes on, both before the
  report's first word.
* ``TURN_MAX`` is the longest solver turnaround (in core cycles) of the last
  finished report and ``STEPS_MAX`` its largest step count of one solve.
  ``PERF`` takes a report's figures when its wideband solve ends, before its
  first word is sent. A solve of one step has no turnaround, so a report whose
  solves all stop after one step reads ``TURN_MAX`` as 0.
* A read of an unlisted address, and any write to a read-only or unlisted
  address, completes with ``apb_pslverr`` high and changes nothing. Reads with
  an error return zero.
* While ``core_rst_n`` is low, and until the APB side has seen it released
  (two ``apb_clk`` edges), a read of ``STATUS`` or ``PERF`` completes at once
  with ``apb_pslverr`` and zero data. ``ID``, ``CTRL``, ``THRESH`` and
  ``PARAMS`` work as usual.

Configuration snapshot. The core keeps no configuration between reports. When
the first vector of a report is in its buffer, the core asks the register side
for a snapshot, even while earlier reports are still in the engine, and keeps
the copy until the report starts. The register side copies ``CTRL`` and
``THRESH`` in the ``apb_clk`` cycle in which it sees the request, and holds the
copy until the core's acknowledge, so a report runs entirely on one setting.
A write that lands before the copy is in this report, even after the report's
first beat, and a write in the copy's cycle or later takes effect at the next
report.

The request rises six ``core_clk`` cycles without stall after the first
vector's sixteenth beat is taken, and the copy falls by the third ``apb_clk``
edge after that. The core asks for one snapshot at a time, so when the first
vectors of two reports are in (after a stall, for example), the later request
rises only once the earlier handshake has ended.

Status. The core sends ``STATUS`` and ``PERF`` to the register side by a
four-phase handshake that repeats without pause, six ``apb_clk`` cycles a
round, so a read returns a copy at most ten ``apb_clk`` cycles old. After a report's
last word is taken, software (or a testbench) should wait 20 ``apb_clk``
cycles before it reads the report's count and performance.

Resets
------

Each clock has its own reset. Both are asserted asynchronously, and released
through a two-flop synchronizer in their own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - the whole engine: report state, both streams' handshakes
       (``s_axis_tready`` and ``m_axis_tvalid`` low from the cycle it falls),
       the buffered vectors, the FIFO, status and the core side of both
       handshakes
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - the registers (to their reset values), the register side of both
       handshakes and the status copy (``apb_pready`` low from the cycle it
       falls)

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is high at the third ``core_clk`` edge after ``core_rst_n``
rises, whatever ``hold_in`` was at the first two. After ``apb_rst_n`` rises,
the setup phase of the first APB access may be sampled at the third
``apb_clk`` edge.

A core reset alone ends any report in flight, with no word of it sent
afterwards. The register side keeps its registers, sees the core's request
and acknowledge return to idle, and the next report takes a fresh snapshot.
AXI4-Stream cannot abort a transfer, so the stream switch must reset its
ports to the engine together with ``core_rst_n``.

An APB reset alone returns the registers to their reset values. A report in
flight keeps the snapshot it took. If the core is waiting for a snapshot, it
gets one of the reset values once the register side is out of reset. A reset
that falls after the register side's copy and before the core has taken it
leaves the report on that copy or on the reset values (which one is free),
and always on one whole setting. The register side acknowledges the first
status request after its reset without a copy, since that request's word may
be from before the reset, so the status copy reads zero until the second
status handshake after the reset completes.

Both resets together leave the engine as at power-up.

Scan
----

In scan shift (``scan_mode`` and ``scan_en`` at 1, both clocks at 10 ns),
every flip-flop but those of the reset synchronizers is on a chain: eight
``core_clk`` chains and one ``apb_clk`` chain, each from ``scan_in[k]`` to
``scan_out[k]``. Every clock gate is open, and ``scan_mode`` bypasses the
reset synchronizers, so the resets come straight from their pins. In
functional mode both inputs are held at 0 and ``scan_out`` has no function.

Ordering where requests meet
----------------------------

* Stall against the streams. ``hold_q`` and the need flags never withdraw an
  offered word, and never drop an accepted beat. A beat accepted in the same
  edge as ``hold_in`` rises is kept.
* APB against a running report. Register writes never change a report in
  flight (see the snapshot above). Status reads may see the previous status
  copy; the order of a read against a status update is free.
* Register write against the snapshot. A write that lands before a report's
  copy is in that report, and a write in the cycle of the copy lands after it
  (next report). The order is otherwise free.
* Ingress against the compute side on the estimate buffer. The buffer has two
  slots; the ingress writes one while the engine reads the other, so they
  never meet on one word.
