PMI engine specification
========================

``pmi_engine`` computes the precoding matrix indicator of a Type II CSI report
(3GPP TS 38.214, "Physical layer procedures for data", section 5.2.2.2.3) for a
32-port CSI-RS resource at rank 1 or rank 2. It takes channel estimates from
the CSI stream switch, builds a subband and a wideband covariance matrix, finds
their two strongest eigenvectors by block power iteration, fits the wideband
eigenvectors to an orthogonal group of oversampled 2D-DFT beams and quantizes
each subband's beam coefficients to the codebook. The PMI fields leave on a
second stream to the CSI report encoder.

The block is flat, on ASAP7, with one functional clock (``core_clk``, 889 ps,
or 833 ps in the 1.2 GHz speed grade) and an APB clock (``apb_clk``, 5 ns). It holds nine SRAM macros. Every result
is fixed point and is defined bit for bit below. The reference model
(``model/pmi_model.py``) follows this document, and the testbench compares the
RTL with it.

The port-level behaviour (streams, APB, registers, resets) is in the interface
specification. This document covers the algorithm, the data layout, the
schedule and the implementation plan.

Antenna layout
--------------

The CSI-RS resource has 32 ports in two polarizations, with N1 = 8, N2 = 2,
O1 = 4 and O2 = 4. Port ``p`` is polarization ``p / 16`` and element
``e = p % 16`` of that polarization, with ``e = 2 * n1 + n2`` (n2 runs
fastest, as in the DFT vector of section 5.2.2.2.3). A channel estimate vector
holds the estimates ``h[r][p]`` of 4 receive antennas (``r`` = 0 to 3) for the
32 ports, 128 complex values.

Number formats and rounding
---------------------------

=============================  =========================================
Quantity                       Format
=============================  =========================================
Channel estimate               12-bit signed I and Q
Covariance entry               32-bit signed I and Q
Entry into a lane (solver)     16-bit signed I and Q
Iterate and eigenvector        12-bit signed I and Q, 1.0 = 2048
Lane accumulator               34-bit signed I and Q
Beam element                   12-bit signed I and Q, 1.0 = 2047
=============================  =========================================

Rounding is half up everywhere: ``rnd(x, s) = (x + 2^(s-1)) >> s`` with an
arithmetic shift, and ``rnd(x, 0) = x``. ``satN(x)`` clamps to the N-bit signed
range. The bit length ``bl(m)`` of a magnitude ``m >= 0`` is the number of bits
needed to write it (``bl(0) = 0``, ``bl(40000) = 16``). A complex value is
rounded and saturated part by part.

Report flow
-----------

A report covers ``S`` subbands (1 to 19), each with one or more estimate
vectors. ``s_axis_tuser[0]`` on a vector's last beat ends its subband, and
``s_axis_tuser[1]`` ends the report (it also ends the subband). The rank and
the change threshold are taken from the registers at the start of each report.

For each subband ``s`` in order:

1. Each of its vectors is added into the subband matrix ``S`` (covariance
   update). The first vector of a subband starts from a zero matrix.
2. ``S`` is solved. The eigenvectors are stored as matrix ``s`` of the
   eigenvector store.
3. ``S`` is added into the wideband matrix ``W``.

After the last subband, ``W`` is solved and stored as matrix 19. The beam fit
then selects the beams from matrix 19, computes the coefficients of matrix 19
and of every subband, and the egress sends the report.

Vectors of subbands after the nineteenth are accepted and discarded, and the
sticky status flag ``SB_OVERFLOW`` is set. The report still ends on the vector
that carries ``s_axis_tuser[1]``.

Covariance update
-----------------

The covariance is ``R = H^H H``, so for one vector

``R[i][j] += sum over r of conj(h[r][i]) * h[r][j]``

and its principal eigenvector is the precoder that maximizes the received
power ``|H w|``. Each entry is formed exactly and saturated to 32 bits when it
is written back, once per vector:

``S[i][j] = sat32(S[i][j] + sum over r of conj(h[r][i]) * h[r][j])``

The lanes compute four rows of one column at a time. Lane ``k`` holds
``conj(h[r][4g+k])`` for ``r`` = 0 to 3 in its row register, and the broadcast
is ``h[r][c]``, unconjugated. For every column ``c`` the lanes take four
products, one Rx a cycle, on top of the old entry, which reaches the
accumulator at its full 32 bits.

Wideband add
------------

After subband ``s`` is solved, every wideband entry becomes

``W[i][j] = sat32(W[i][j] + rnd(S[i][j], 3))``

formed in 33 bits. For the first subband of a report the old ``W`` is taken as
zero, so no state survives from one report to the next.

Block exponent
--------------

A matrix enters the solver's lanes as 16-bit entries under a block exponent.
The exponent ``n`` is the bit length of the largest magnitude over the I and Q
parts of all entries of the matrix as it stands when it is solved. It is
tracked while the matrix is written for the last time: during the update of a
subband's last vector, and during each wideband add (the exponent of ``W``
is taken over the add that has just finished). The shift is
``s = max(0, n - 15)`` and the lane entry is ``sat16(rnd(x, s))``. A peak part
of 40,000 gives ``n = 16``, ``s = 1`` and an entry of 20,000. A wideband entry
saturated at 2^31 - 1 gives ``n = 31``, ``s = 16`` and enters as 32,767. The
magnitude is exact, so a part of -2^31 (a saturated negative part) gives
``n = 32`` and ``s = 17``.

Solver
------

The solver runs block power iteration on two layers. Let ``A`` be the matrix
in lane format (16-bit entries) and ``x0``, ``x1`` the current iterates. A
step computes:

1. ``y_l = A x_l`` exactly, for ``l`` = 0 and 1 (34-bit parts). This is pass
   ``l``, 256 cycles at four lanes.
2. ``b_l`` = bit length of the largest part magnitude of ``y_l``,
   ``t_l = max(0, b_l - 15)`` and ``z_l[i] = sat16(rnd(y_l[i], t_l))``.
3. ``N0 = sum |z_0[i]|^2`` (sum of the squares of both parts).
   If ``N0 = 0`` then ``u0 = x0``. Otherwise ``(R0, j0) = rsqrt(N0)`` and
   ``u0[i] = sat12(rnd(z_0[i] * R0, 20 - j0))``.
4. ``c = sum conj(u0[i]) * z_1[i]`` (exact, 34-bit parts) and
   ``d = rnd(c, 11)`` (complex).
5. ``e[i] = rnd(d * u0[i], 11)`` (complex product, exact, then rounded part by
   part) and ``v[i] = z_1[i] - e[i]`` (exact, at most 23-bit parts).
6. ``N1 = sum |v[i]|^2``. If ``N1 = 0`` then ``u1 = x1``. Otherwise
   ``(R1, j1) = rsqrt(N1)`` and ``u1[i] = sat12(rnd(v[i] * R1, 20 - j1))``.
7. The change is ``D = sum over i of |Re(u0[i] - x0[i])| + |Im(u0[i] - x0[i])|``,
   plus the same sum for layer 1 at rank 2. The iterates become ``x0 = u0``
   and ``x1 = u1``.
8. The solve stops after a step whose change ``D`` is at most the threshold
   ``THRESH``, or after the eighth step. Every solve runs at least one step.

The final ``x0`` and ``x1`` are the matrix's eigenvectors. Both layers are
iterated at rank 1 too, so a report takes the same number of cycles at either
rank, and layer 1 is then left out of the change and of the report.

Start iterates. The first subband of each report starts from the seed pair
``x0 = 2047 e_0`` and ``x1 = 2047 e_16`` (unit vectors on port 0 and port 16,
orthogonal, and never orthogonal to a channel that reaches port 0). Every later
subband and the wideband matrix start from the previous solve's result (warm
start). Because a zero norm keeps the previous iterate (steps 3 and 6), a
muted subband returns the iterates it started from, and the subbands after it
still start from a nonzero pair.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(N)`` for ``N > 0`` (at most 50 bits) returns a 16-bit ``R`` and a
shift ``j`` with ``R * 2^j / 2^31`` close to ``1 / sqrt(N)``:

1. ``k = bl(N)`` and ``j = floor((32 - k) / 2)`` (``j`` may be negative).
2. ``m = N << 2j`` for ``j >= 0``, else ``m = N >> (-2j)`` (truncating), so
   ``2^30 <= m < 2^32``.
3. ``Rt = T[m >> 26]``, from the table below (``T[i] = floor(2^18 / sqrt(i + 0.5))``).
4. ``a = Rt * Rt``, ``b = ((m >> 16) * a) >> 14``, ``c = 3 * 2^32 - b``
   (negative values become 0).
5. ``R = min(((Rt * (c >> 16)) >> 17), 65535)``.

Over ``N`` from 1 to 2^50 - 1 the result lies within 0.04% of ``2^31 / sqrt(m)``
(the largest error, -0.037%, is at table entry 16).

The table ``T[16]`` to ``T[63]``:

.. code-block:: text

   64535 62664 60947 59363 57897 56535 55264 54076 52961 51912 50923 49988
   49104 48264 47466 46707 45983 45291 44630 43997 43390 42807 42248 41710
   41191 40692 40211 39746 39297 38862 38442 38035 37641 37259 36888 36528
   36179 35839 35509 35187 34875 34570 34273 33984 33702 33427 33158 32896

The scaling shift ``20 - j`` lies between 5 and 23 bits for ``N0`` (16-bit
parts) and between 5 and 29 bits for ``N1``.

Step schedule and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass 0 broadcasts ``x0`` and pass 1 ``x1``, each 8 row groups of 32 columns.
The products leave the lanes into the product buffer (full precision). While
pass 1 runs, the solver forms ``N0``, ``u0`` and writes ``u0`` into the next
half of ``u_iter``. After the last product of pass 1 the turnaround forms
``c``, ``N1``, ``u1`` and the change, two elements a cycle, and writes ``u1``.
The turnaround is counted from the cycle after the last lane command of pass 1
to the cycle of the first lane command of the next step (cycles in which the
stall is asserted are not counted). A solve of one step has no turnaround. It must stay at or under 128 cycles; the
largest value in a report is readable in the ``PERF`` register, and the
testbench checks it after every report.

Eigenvector store
~~~~~~~~~~~~~~~~~

Matrix ``m`` (subbands 0 to 18, wideband 19) is stored at the linear word
address ``a = 32 m + 16 l + e / 2`` for layer ``l`` and element pair
``e / 2``. Macro ``u_eig(a / 256)`` holds the word at address ``a % 256``.

Beam fit
--------

Beams. Beam ``(l, m)`` with ``l = 4 n1' + q1`` and ``m = 4 n2' + q2``
(``q1, q2`` = 0 to 3 the orthogonal group, ``n1'`` = 0 to 7 and ``n2'`` = 0 to
1 the beam in the group) has element
``b[e] = exp(j 2 pi (l n1 + 4 m n2) / 32)`` for ``e = 2 n1 + n2``, as in
section 5.2.2.2.3 with O1 N1 = 32 and O2 N2 = 8. The phase index
``(l n1 + 4 m n2) mod 32`` reads the cosine table
``C[k] = floor(2047 cos(2 pi k / 32) + 0.5)``:

.. code-block:: text

   k  0..7   2047  2008  1891  1702  1447  1137   783   399
   k  8..15     0  -399  -783 -1137 -1447 -1702 -1891 -2008
   k 16..23 -2047 -2008 -1891 -1702 -1447 -1137  -783  -399
   k 24..31     0   399   783  1137  1447  1702  1891  2008

and ``b[e] = (C[k], C[(k - 8) mod 32])``. Group index ``g = 4 q1 + q2``, beam
index in the group ``n = 2 n1' + n2'``.

Projection. For a stored matrix ``m``, layer ``l`` and polarization ``p``, the
coefficient of beam ``b`` is ``w = sat18(rnd(sum over e of conj(b[e]) v[16p + e], 10))``
where ``v`` is the layer's eigenvector. The lanes compute it with the
conjugated beam element as their own operand and the eigenvector element as
the broadcast, one element a cycle, four beams at a time.

Selection. For every beam of every group the power is
``P = sum over l < rank and p of |w|^2`` on matrix 19. In each group the four
largest powers are kept in descending order (a later beam displaces an entry
only if strictly larger). The beams of a group are taken in ascending ``n``,
and the list starts empty, so the first four beams fill it (the result is a
stable sort by descending power). The group metric is their sum, and the group with
the largest metric wins (the lower index wins a tie). Its four beams in that
order are the selected beams ``i`` = 0 to 3, and coefficient ``i`` of a layer
is beam ``i % 4`` on polarization ``i / 4`` (``i`` = 0 to 7).

Wideband amplitude. For layer ``l`` on matrix 19, ``A_i = |w_i|^2``, and the
strongest coefficient ``i*`` is the first with the largest ``A_i``. The
amplitude index ``k1_i`` is ``7 - k`` for the smallest ``k`` in 0 to 6 with
``A_i * 181 * 2^k >= A_i* * 128``, and 0 if there is none. This rounds the
amplitude ratio to the nearest level of Table 5.2.2.2.3-2 in the log domain
(181 / 128 is the square root of 2 to 0.01%), and ``k1_i* = 7``.

Subband amplitude and phase. For layer ``l`` on subband ``s``, with
``w_i`` the subband coefficients and ``w*`` the coefficient ``i*``:

* ``k2_i = 1`` if ``|w_i|^2 * 181 * 2^(7 - k1_i) >= |w*|^2 * 128``, else 0
  (Table 5.2.2.2.3-3: 1 is amplitude 1, 0 is the square root of one half).
* The phase index ``c_i`` (8PSK, Table 5.2.2.2.3 phase ``2 pi c / 8``) is the
  octant of ``z = w_i conj(w*)``. With ``a = |Re z|``, ``b = |Im z|`` and
  ``T = 27146``: if ``b * 65536 <= a * T`` then ``c = 0`` for ``Re z >= 0``,
  else 4; else if ``a * 65536 <= b * T`` then ``c = 2`` for ``Im z >= 0``,
  else 6; else ``c`` is 1, 3, 5 or 7 for the quadrants (+,+), (-,+), (-,-),
  (+,-).
* A coefficient with ``k1_i = 0`` reports ``k2_i = 0`` and ``c_i = 0``.
  Coefficient ``i*`` reports ``k2 = 1`` and ``c = 0`` as these rules give.

Report words
------------

The report is ``2 + S`` words of 64 bits, the last with ``m_axis_tlast``.
Unused bits are zero, and at rank 1 every layer 1 field is zero.

=======  ==========  =====================================================
Word     Bits        Field
=======  ==========  =====================================================
0        1:0         ``q1``
0        3:2         ``q2``
0        19:4        selected beams 0 to 3, 4 bits each (``n = 2 n1' + n2'``), beam 0 lowest
0        20          rank minus 1
0        25:21       ``S``, the number of subbands
0        28:26       ``i*`` of layer 0
0        31:29       ``i*`` of layer 1
0        47:32       report number: reports sent since core reset before this one, modulo 2^16 (the first is 0)
1        23:0        ``k1`` of layer 0, coefficient ``i`` at bits ``3i+2:3i``
1        47:24       ``k1`` of layer 1, likewise
2 + s    31:0        layer 0 of subband ``s``: coefficient ``i`` at bits ``4i+3:4i``, ``k2`` in the lowest bit and ``c`` above it
2 + s    63:32       layer 1 of subband ``s``, likewise
=======  ==========  =====================================================

The strongest coefficient's fields are sent at their fixed values; the report
encoder leaves out what section 5.2.2.2.3 does not report.

Memories
--------

=================  ====================  =================================================
Instance           Macro                 Word layout
=================  ====================  =================================================
``u_est_buf``      fakeregfile_128x64    address ``64 slot + 2 p + q``: Rx ``2q`` in bits 23:0, Rx ``2q+1`` in 47:24
``u_cov_sb0/1``    fakeram_256x128       bank ``b`` at ``8c + g``: row ``4g + 2b`` in 63:0, row ``4g + 2b + 1`` in 127:64
``u_cov_wb0/1``    fakeram_256x128       as the subband banks
``u_iter``         fakeregfile_64x64     address ``32 h + 16 l + e / 2``: element ``2(e/2)`` in 23:0, the next in 47:24
``u_eig0`` to 2    fakeram_256x64        as ``u_iter`` at the linear address of the store
=================  ====================  =================================================

A complex value of 24 bits has I in the low 12 bits and Q in the high 12. A
covariance entry of 64 bits has I in the low 32. ``h`` is the half of
``u_iter`` that holds the current iterates; it alternates each step.

The register files and RAMs have the project's own simulation models. They
overwrite the addressed word on a write, and their read word is unknown after
an edge at which the enable is low and after a write. Every read result is
used in the cycle after the read, or kept there by the stall replay below.

Stall
-----

``hold_in`` is registered at its port (``hold_q``). Two need flags are
registered where they arise:

* ingress need: the sequencer waits for an estimate slot that is not full yet;
* egress need: the report packer is producing words and the output FIFO could
  not take the words that may still arrive before the stall acts.

The stall is the OR of ``hold_q`` and the two flags, with no further register.
It freezes every pipeline register, lane and macro access of the compute
pipeline in the next cycle, through the enables of the clock gates and the
macro wrappers. While the stall is asserted each compute-side macro wrapper
repeats its last access as a read (enable high, write enable low, the last
address), so the word read in the cycle before the stall is still on the
macro's output when the pipeline resumes, and a pending write waits.

With the macro clock gating of the 1.125 GHz grade (section Macro clock
gating) a macro gets an edge only when its access is enabled, and the replay
works as before. While the stall is asserted, a macro whose frozen access is
enabled gets an edge and replays its last read through its unchanged pins. A
macro whose frozen access is not enabled gets no edge, so its read word simply
stays. Without the gates such a macro took the edge with its enable low, which
left its read word unknown in the project's models, and no consumer used that
word. The stall therefore gains no endpoint.

The ingress beat register and the estimate buffer's write port are not frozen
by the stall, so an accepted beat is always written and the ingress need
clears itself as the slot fills. ``hold_q`` also lowers ``s_axis_tready``. The
egress FIFO's output side is not frozen either. Under ``hold_q`` it offers no
new word, and a word already offered stays valid until it is taken.

The stall and the broadcast (an iterate read to every lane's operand register
in one cycle) are single-cycle paths with no timing exception.

Throughput
----------

At four lanes a 3-subband, rank-2 report from 12 vectors must finish within
45,000 cycles, from its first ingress beat to its last egress word, and the
bound scales as ``45,000 * 4 / LANES``.

========================================  ============================================  ===================
Phase (3 subbands, rank 2, 12 vectors)    Work                                          Cycles at 4 lanes
========================================  ============================================  ===================
First vector in                           16 beats, four buffer words each              64
Covariance update                         12 vectors, 8 row groups, 32 columns, 4 Rx    about 13,100
Wideband add                              3 subbands, 256 addresses, read then write    about 1,600
Solve                                     4 matrices, at most 8 steps each              about 19,500
Beam fit                                  16 groups of 16 beams, 2 layers, 2 pols       about 4,300
Coefficients and egress                   4 matrices, 4 beams, 2 layers, 2 pols         about 400
Total, worst case                                                                       about 39,000
========================================  ============================================  ===================

A step is two passes of 256 cycles plus the turnaround, about 600 cycles.

Lane count
----------

The plan allows two or four lanes and sets the count at the first synthesis
to the one whose cell count lies nearest the planned 50,000. Both were
synthesized from commit 8838d2a at the slow corner with the project's
synthesis script:

=======  ======  =========  ==============
LANES    Cells   Registers  Area (Liberty)
=======  ======  =========  ==============
4        63,226  12,363     17,511 um2
2        55,507  11,272     16,417 um2
=======  ======  =========  ==============

We build two lanes. The count is still 11% over the estimate, mostly because
the solver's product buffer and its two-element datapath are larger than the
plan assumed (about 35,700 cells in the solver alone). Nothing was cut or
padded to move the figure. At two lanes, lane ``k`` serves row ``2h + k`` of
row pair ``h`` (bank ``h % 2``, group ``h / 2``), a pass is 16 row pairs of 32
columns, and the beam fit takes two beams at a time. The throughput bound is
then ``45,000 * 4 / 2 = 90,000`` cycles, and the workload run takes 56,984
(testbench run ``workload``, commit 8838d2a).

Clocks and resets
-----------------

=============  ============  ===========  ==========
Clock          Port          ``func``     ``shift``
=============  ============  ===========  ==========
``core_clk``   ``core_clk``  0.889 ns     10 ns
``apb_clk``    ``apb_clk``   5.0 ns       10 ns
=============  ============  ===========  ==========

The clocks are asynchronous. Only two kinds of path cross between them: the
two-flop synchronizers (``pmi_sync``) of the handshake requests and
acknowledges, and data words that the four-phase handshake holds stable until
the far side has synchronized its request. Each crossing is therefore bounded
to one period of the receiving clock with no clock relation, rather than cut
by a clock group.

Every register of the compute pipeline sits behind a ``pmi_clock_gate``
(81 gates at commit 8838d2a) whose enable includes the inverted stall. The
stall is the OR of three flops and reaches the gates and the macro wrappers in
one cycle. Its budget at the slow corner is the period less the uncertainty
(862 ps, or 806 ps at 1.2 GHz) for clock-to-output, the OR, the wire across
the block and the gate's enable setup, with no exception.

Each reset is asserted asynchronously and released by ``pmi_reset_sync`` (two
flops in its own clock). A third synchronizer brings the core reset into
``apb_clk`` for the register side. The logic behind them uses the synchronized
reset synchronously, so every other flop can be a scan flop. In shift mode
``scan_mode`` bypasses the synchronizers.

Speed grades
~~~~~~~~~~~~

The block is built in two speed grades from the same RTL, outline, pins,
macros, scan chains and clock gating. The constraints take the grade in MHz
(``PMI_GRADE``), and the grades differ in these figures only:

==========================================  ================  ================
Figure                                      1.125 GHz grade   1.2 GHz grade
==========================================  ================  ================
``core_clk`` period in ``func``             889 ps            833 ps
Input budget of ``s_axis_*``                400 ps            375 ps (45%)
Output budget of ``s_axis_tready``          400 ps            375 ps (45%)
Input budget of ``m_axis_tready``           400 ps            375 ps (45%)
Output budget of ``m_axis_*``               356 ps            333.2 ps (40%)
Input budget of ``hold_in``                 444 ps            416.5 ps (50%)
SRAM power, fakeram_256x128                 4.0 mW            4.27 mW
SRAM power, fakeram_256x64                  2.5 mW            2.67 mW
SRAM power, each register file              2.0 mW            2.14 mW
==========================================  ================  ================

The stream switch runs on ``core_clk``, so its budgets keep their share of
the cycle. The 400, 444 and 356 ps of the first grade are 45, 50 and 40% of
889 ps, and the same shares of 833 ps are 374.85, 416.5 and 333.2 ps. The
constraints round the 45% budgets up to 375 ps, which leaves the switch no
less time than its share. The SRAM power estimates of the drop analysis scale
with the clock (1.2 / 1.125, rounded up). Setup and hold uncertainty stay at
27 and 8 ps, ``apb_clk`` and scan shift are unchanged, and so are the APB and
scan budgets. The outline goals (33,257 to 33,258 um2, aspect 1.15 to 1.25)
are the same, so that either grade fits the same place in the modem, and the
throughput bound is in cycles for both.

Scan
----

Synthesis maps every flop to DFFHQN, and the floorplan swaps each one for its
scan twin (SDFH, which has only an inverted output, so the chains invert).
Placement stitches eight ``core_clk`` chains of 1,394 or 1,395 flops and one
``apb_clk`` chain of 113, and ``scan_en`` gets a buffer tree of its own. The
flops of each clock gate are walked together and the gates are visited nearest
first from the scan ports, because a link between two gates carries the skew
between their subtrees and takes hold buffers. Once the tree is built, each
gate's run of a chain is walked again leaf by leaf, keeping every chain's
flops and ends. The six flops of the three reset synchronizers are the only
flops of the function outside the chains, and no chain ends on a synchronizer's
first stage. The spare flops of release 1.7 are on no chain (their scan pins
are tied low).

Floorplan
---------

The first synthesis measures about 9,300 um2 of standard cells once the flops
are scan flops and the taps are in, and the nine macros take 8,240 um2. At the
starting utilization of 54% the core takes ``(9,306 + 8,240) / 0.54`` or
32,490 um2, which at 1.2:1 with the long side north is 197.5 x 164.4 um (3,657
sites by 609 rows). The plan's estimate of 186 x 155 um started the real
netlist at 61% instead. The outline is frozen at RTL freeze (see below).

The four covariance banks stand on the south edge, flush with the core, in two
pairs whose M4 pin edges face each other across a 30 um side channel:
``u_cov_sb0`` (MY) and ``u_cov_wb0`` (R0) in the west, ``u_cov_wb1`` (MY) and
``u_cov_sb1`` (R0) in the east. Both lanes read every bank, lane 0 the low half
of the selected word and lane 1 the high half, so they sit in the 70 um centre
channel between the pairs, one on each side of ``u_iter``: lane 1 to the west
(centroid at about 82, 21 um) and lane 0 to the east (117, 23 um). ``u_iter``
stands just above them, 18 to 24 um from each lane's centre, because its read
word must reach every lane's broadcast register in one cycle. Each lane lies
about 18 um clear of the back of its nearer wideband bank (``u_cov_wb0`` for lane
1, ``u_cov_wb1`` for lane 0) and 34 to 100 um from the four read-pin edges.
The side channels hold the banks' pin wiring with the hold buffers at their
inputs, and otherwise beam-fit logic in the west and solver logic in the east;
no lane cell is placed there. These positions come from the routed layout of
run 019 (the unit picture, ``runs/units.png``), and they are those of run 015.

A lane in a side channel would sit at one pair's pins and 100 um or more from
the other pair, so the centre channel is the place that serves both lanes. Two
other south rows were tried at placement in run 008: the pairs moved 18 um
inward with 12 um channels, and the wideband banks turned to face the centre.
Neither improved the worst path from a bank to a lane, so the row stays as it
is. At sign-off (run 019) the bank-to-lane reads keep 79 ps of setup slack and
the iterate broadcast 436 ps, against 32 ps on the worst path of the block.

The three eigenvector RAMs stand in the upper right with their pins west
toward the beam fit, and the estimate buffer under the ingress pins. Every
macro has a 2 um halo and a 4 um soft blockage in front of its pin edge.

The north edge carries the ingress, ``hold_in`` and the egress in the stream
switch's order (the pin file ``flow/pins_north.txt``, written by
``scripts/pins_north.py``), on M5. The west edge carries APB, both clocks and
resets and the scan ports on M4. The south and east edges have no ports.

Power grid
----------

The grid has M1 and M2 rails at the row pitch, an M5 and M6 mesh at 5.4 um and
M7 straps at 10.8 um, which are the block's supply pins. M8 and M9 belong to
the modem's grid and are never drawn. Each SRAM has M5 stripes of its own at
1.08 um across its M4 supply pins, because the macros draw most of the power
(62 of 73 mW on the workload) and the narrow register files would otherwise
meet only one or two mesh stripes. With 21.6 um straps and the mesh alone the
drop at ``u_iter`` was 3.7% (run 004 under ``runs/``). The static drop is analysed with the block fed over its M7
pins, and must stay under 2% on each rail.

Clock tree and hold
-------------------

Each clock gets one tree from the tree builder, with the SRAM clock pins
taken off. Each macro then gets a buffer of its own beside its clock pins, fed
from a net one level below the root buffer, where the clock gates hang. The
macros so take their clock 20 to 45 ps (SS) ahead of the registers that write
them. That covers most of their 50 ps of input hold, which a register's
clock-to-output alone misses by about 16 ps, and it gives the bank reads setup
slack that the write side can spare (run 011). Fed beside the register leaves
as in release 1.0, five macros came up to 28 ps late at FF, and their inputs
took about 1,000 hold buffers.

The macro buffers do not hang on that level-two net itself. Its driver gets a
twin at the same place and on the same input, and the twin drives the macro
buffers alone, so the net keeps the load that the tree balanced it for. Hung
on the net above the ingress beat registers' clock gate, three macro buffers
and about 200 um of wire clocked those 192 registers 6 ps (FF) to 12 ps (SS)
late, and their stream inputs took about 90 more hold buffers (run 017).

Hold is repaired three times, each time to a margin over the flow's own
estimate, which was measured against sign-off at every FF endpoint (runs 012
and 014):

====================  =====================  ============================  ======
Pass                  Parasitics             Optimism against sign-off     Margin
====================  =====================  ============================  ======
after the clock tree  placement estimate     13 to 20 ps, 99th percentile  10 ps
at global route       global routes          9 to 12 ps, 99th percentile   10 ps
ECO, shift and func   the flow's extraction  6.5 to 7.2 ps, worst case     8 ps
====================  =====================  ============================  ======

The ranges span the layouts of release 1.0 and of the gate-wise chains. Only
the ECO's margin covers the worst case. The earlier passes would need 37 to
69 ps for that, which would pad nearly every endpoint, and each is followed by
a pass on better parasitics, so their 10 ps leaves a few hundred endpoints to
the ECO. The scan links alone would need 4 ps in the ECO, but a repair pass
takes one margin. Each pass buffers only the ends under its margin, since the
layout tool otherwise also pads ends that meet it whenever another end misses
(``tools/README.rst``).

The stream inputs need hold buffers, since their budget of ``-min 0`` against
the mean arrival leaves about 20 ps between the reference register's early
arrival and the capturing register's late one at FF, and an input needs about
35 ps of path against the 10 to 15 ps of its port buffer and wire (run 011).
They are padded in the ECO alone. The clock tree and global route passes hold
the stream input nets untouched, because padded there to 10 ps on an estimate
and then up to a buffer's step beyond, they kept 17 ps at the median at
sign-off where 8 ps would do. The beat registers still take their clock about
5 ps (FF) after the mean, which the tree builder does not remove (run 017).

Macro clock gating
------------------

From release 1.5 the 1.125 GHz grade, and from release 1.6 the 1.2 GHz grade,
clocks each of its 11 macro clock pins through a clock gate of its own. The macro views charge 1.345 pJ on every edge
of a clock pin, whether the macro is enabled or not, and with all 11 pins
clocked in every cycle that is 33.3 mW of the 62.3 mW that the SRAMs draw on
the workload at 1.125 GHz, and 35.5 mW of 66.4 mW at 1.2 GHz. Most macros are idle in most cycles of a report (the eigenvector
RAMs, for example, work only at the end of a solve, in the beam fit and in the
quantization). A real SRAM charges less for an edge with its enable low, so the
saving rests on the estimate views.

The gating is a functional ECO on each grade's routed layout of release 1.4
(the final DEFs of runs 019 and 023), and the locked RTL is unchanged. A patch
in ``eco/`` adds the gates to the macro wrappers of a copy of the RTL, and that
copy is synthesized at the grade's clock as the reference of the ECO's
equivalence check. Both grades use the same patch and the same ECO stage.
Only the gate cells differ (the cells are SLVT, ``_ASAP7_75t_SL``):

=================================  =========  ==============================  ==============  ==============
Macro                              Clock pin  Gate enable                     1.125 GHz       1.2 GHz
=================================  =========  ==============================  ==============  ==============
``u_cov_sb0/1``, ``u_cov_wb0/1``   ``clk``    ``ce``                          ICGx8DC         ICGx5p33DC
``u_eig0``                         ``clk``    ``ce``, stall held inactive     ICGx8DC         ICGx6p67DC
``u_eig1``, ``u_eig2``             ``clk``    ``ce``, stall held inactive     ICGx8DC         ICGx8DC
``u_est_buf``                      ``rclk``   ``ren``                         ICGx5           ICGx5
``u_est_buf``                      ``wclk``   ``wen``                         ICGx5           ICGx5
``u_iter``                         ``rclk``   ``ren``                         ICGx4           ICGx4
``u_iter``                         ``wclk``   ``wen``, stall held inactive    ICGx4           ICGx4
=================================  =========  ==============================  ==============  ==============

A RAM's gate is enabled by its access enable before the stall is ORed in
(``ce``), and a register file's read and write gates by ``ren`` and ``wen``.
The solver masks the eigenvector writes and the iteration store's write with
the stall, so the stall also lies inside those enables. Their gates take the
enable with the stall held inactive, so that no gate enable becomes an
endpoint of the stall. In the layout the cells between the stall and each such
enable are copied with the stall at its inactive value and reduced by their
constant inputs (seven copies at either grade). Where synthesis kept ``ce``
only inverted, ahead of a NAND that forms the stall OR, the gate takes it
through an inverter (five gates at 1.125 GHz, two at 1.2 GHz). At 1.2 GHz
synthesis merged the stall OR of the three eigenvector RAMs' ``ce`` into an
AO32, and with the stall inactive that cell reduces to an AND3 of the access
terms, which the layout adds beside it. The test enable of every gate is ``scan_en``, as for the other 81
gates, so scan shift clocks the macros as before. Every data, address and
enable pin of a macro keeps its net.

Each gate is placed where its macro's clock buffer (BUFx12) stood, and the
gate is sized so that the macro clock pin's arrival stays within 5 ps of the
released layout's. A RAM's buffer drove one pin, and an ICGx5 there came out
17 ps late at SS, so the RAMs take an SLVT gate with a DC output stage, which is
fast enough to make up for its heavier clock pin on the parent net (7.07 fF
against 2.59 fF for the plain gates). A register file's buffer drove both of
its pins, so a smaller gate on each pin lands near the old arrival.

The 1.125 GHz gates were sized on the flow's extraction, late at SS and early
at FF. On sign-off's parasitics six of their pins then moved by up to 8.5 ps
on the other two edges. The 1.2 GHz gates were therefore sized on sign-off's
own extraction of trial layouts, with the early and late arrival at both
corners. Nine of the 11 pins land within 5 ps on all four edges. The
eigenvector RAMs' gates share one feed buffer, whose load the DC clock pins
double, and its slower edge leaves ``u_eig1`` and ``u_eig2`` up to 8.4 ps
late at FF. What is held at every grade is the timing at each macro's pins on
sign-off's parasitics: setup at SS and hold at FF at every signal pin in both
modes, each at least the released design's worst slack or the pin's own
released slack where that was smaller.

The 5 ps bound does not protect hold by itself,
because many macro inputs were repaired to just their margin and the reroute
moves neighbouring clock wires. The ECO therefore re-times every clock sink at
SS and FF against the released layout and ends with the released ECO's hold
repair in shift and func, at its 8 ps margin. A gate's enable is timed at the
gate's own clock pin, one gate delay ahead of the macro's, so ``ce`` and
``ren`` lose that much setup slack.

The ECO removes the nine buffers, inserts the gates and their enable logic,
legalizes the new cells with every other cell locked, routes the nets on the
new cells again, repairs hold and fills. Its sign-off configuration holds the
ports, pins, pin order, outline and placement to the released layout, with
the nine buffers excepted, and sets goals on the workload power.

Spare cells
-----------

From release 1.7 each grade's hand-off layout carries spare cells, so that a
logic fix found once the base layers are made can be done in metal alone. They
are placed on the grade's macro clock gating layout as a placement ECO, with
every placed cell locked, and the function and the clock tree stay as they are.

A cluster holds 14 LVT cells of sizes that the flow already places and routes:

===================  =====  =========================================================
Cell                 Count  Use
===================  =====  =========================================================
TIELOx1              1      drives every input of the cluster low
NAND2x1, NOR2x1      2, 2   gates of a fix
AOI22x1, OAI22x1     1, 1   a mux or a two-term function
XOR2x1               1      a compare or a parity term
INVx2                2      inversions
BUFx4f               1      a buffer on a long fix net
ICGx2                1      the design's own clock gate, for a fix register's freeze
SDFHx1               2      the flop cell of most of the design's registers, scan pins included
===================  =====  =========================================================

Every input, the flops' and the gate's clock and scan pins included, is on the
cluster's tie net ``spare_NN_low0`` and every output is open. The spares are
therefore off the clock tree and add no clock load, skew or switching power.
Cells are named ``spare_NN_<kind><index>`` (``spare_07_nand1``, for example).

The rule is that every register lies within 25 um (Manhattan) of every cell
of its nearest cluster, so that a fix net stays short enough to meet the
clock. A plain grid cannot keep it, because the macros and their halos take
whole grid points, so the sites come from a cover of the placed registers. The
core is cut into 5.4 um tiles, and a tile can take a cluster when it is
outside every macro, halo and pin channel, has at least 400 free sites once the
fill is out, and is not full: its busiest routing layer uses less than 60% of
its tracks (the 99th percentile of the tiles of both gating layouts). A greedy
cover then picks tile centres until every register is reached. The cells are
placed at the free sites nearest their tile's centre. A cluster at the core's
south edge, which cannot grow below the first row, spread 6.05 um, so the
stage allows 6.5 um, the cover uses a radius of 25 - 6.5 = 18.5 um, and the
stage stops if a cluster spreads wider. Registers that no usable tile reaches
may take a cluster in the soft pin channel they lie in, where that channel is
not full. At 1.125 GHz this puts cluster 41 between ``u_eig1`` and ``u_eig2``.

No spare cell comes within 1.5 um of a pin or a wire of the output nets of
the three stall flops (``u_stall.hold_q``, ``u_egress.need`` and
``u_cov_seq.in_need``), and no cluster is sited there. A tie net routed on the
track beside ``hold_q``'s output once added 0.13 fF to it and took 1.1 ps from
the stall.

==============================  ==============  ==============
Figure                          1.125 GHz       1.2 GHz
==============================  ==============  ==============
Clusters                        59              64
Of them in a pin channel        1               0
Cells added                     826             896
Cell area added                 123.9 um2       134.4 um2
Utilization of the core added   0.38 points     0.41 points
Farthest cluster cell           21.1 um         20.6 um
==============================  ==============  ==============

The control areas come out of the cover with clusters of their own. At
1.125 GHz cluster 43 is nearest to 100 of the 178 registers of ``u_regs``,
cluster 44 to 92 of the 153 of ``u_ctrl``, clusters 50, 51 and 55 to most of
the ingress control, cluster 58 to 212 of the 334 egress registers and
cluster 52 to ``u_stall``. ``u_cov_seq`` is spread over the south half and
shares 15 clusters with the lanes. At 1.2 GHz clusters 49, 49, 60 and 61, 63
and 57 play the same parts.

A spare flop that a fix uses must freeze under the stall like its neighbours
and stay in their clock domain. It takes the clock of the registers whose
state it joins, from their own clock gate, or from its cluster's spare gate
fed by a ``core_clk`` net that no functional or macro gate has gated, with an
enable that holds the stall low. It never takes a macro gate's clock, and
never a leaf only because it is near, since the west side holds ``apb_clk``
and ``core_clk`` registers side by side. The integration notes list each
cluster's nearest gated and ungated ``core_clk`` nets. Note that 202
registers (the register block's core side, parts of the ingress and the
controller with its status counts, the RAM wrappers' address registers, the
reset synchronizers and ``u_stall`` itself) hang on ungated leaves and hold their state through their
own enables, so a fix joining one of them takes that leaf and copies its
enable.

The stage removes the fill, places the clusters, connects each tie net, routes
the tie nets and whatever wires the new cells block, and fills again. Its
sign-off configuration holds the ports, netlist, clock tree, pins, pin order,
outline and placement to the gating layout, with the spares excepted by name
(``spare_*``), and the equivalence reference stays the gating layout's
synthesized netlist, since the spares drive nothing. The spares leak 1.2 uW
(1.3 uW at 1.2 GHz) in their tied state at TT.

RTL freeze
----------

The RTL is frozen at commit 1d6ed9c, after the first full pass from RTL to
GDS and the whole sign-off run on it (see the run records). From here an RTL
change needs a reason from a report, a review or a failing test. The outline
is frozen with it:

=====  ======================  ==========
Box    Size                    Area
=====  ======================  ==========
Core   197.478 x 164.430 um    32,471 um2
Die    199.638 x 166.590 um    33,258 um2
=====  ======================  ==========

The core is 3,657 sites by 609 rows with a 1.08 um margin to the die on every
side. It comes from the measured cell area at the starting utilization of 54%
(section Floorplan), 1.20:1 with the long side north. The routed design of the
record run of release 1.2 (run 019) fills it to 55.5% (cells, taps and macros
over the core), against 55.7% in release 1.1 and 58.0% in release 1.0.
