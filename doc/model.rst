Reference model
===============

The reference model is the bit-exact description of ``pmi_engine`` that the
testbench compares the RTL with. It follows the PMI engine specification step
by step with Python integers, so every rounding, saturation and tie is written
out once, in ``model/pmi_model.py``. Floats appear only where channels are
generated and where the power of a reported precoder is measured, never in the
datapath. Complex values are ``(re, im)`` tuples of ints, a vector is a list of
32 of them, and a matrix is a 32 by 32 list of lists indexed ``[row][column]``.

Organization
------------

The model has one function per step of the specification, and the RTL unit
tests call them directly.

=========================================  ===============================================
Function                                   Step
=========================================  ===============================================
``rnd``, ``sat``, ``bitlen``               number formats and rounding
``cov_update(S, vec, first)``              covariance update of one vector, ``vec[r][p]``
``wideband_add(W, S, first)``              wideband add
``block_exponent(M)``, ``lane_entries``    block exponent and the 16-bit lane entries
``rsqrt(N)``                               reciprocal square root, returns ``(R, j)``
``solver_step``, ``solve``, ``seeds``      one step with its intermediate values, a solve
``beam_element``, ``projection``           beam elements and coefficients
``beam_select(v0, v1, rank2)``             group and beam selection on matrix 19
``quantize``, ``report_words``             amplitudes, phases and the report words
``run_report``, ``run_case``               a report, and several reports after a reset
=========================================  ===============================================

``solver_step`` returns ``(u0, u1, change, info)``, where ``info`` holds
``y``, ``t``, ``z``, ``N0``, ``R0``, ``j0``, ``c``, ``d``, ``e``, ``v``,
``N1``, ``R1`` and ``j1`` for debugging. ``run_report_detail`` gives the same
result as ``run_report`` together with the step count of every solve, the block
exponents, the stored eigenvectors and the quantized fields. The report number
of ``run_case`` counts from 0 at the first report after a core reset.

Channels
--------

``model/channels.py`` builds the estimates. A channel is made of a few paths,
each along a beam of one orthogonal group, with its own polarization state and
random complex Rx gains, plus a little noise. Every vector is scaled to a peak
part between 1/4 and 1/2 of full scale and rounded to 12 bits. A path that
leaves along beam ``b`` arrives with the signature ``conj(b)``, so ``b`` is the
matched precoder. The rank 1 cases use coherent paths (one Rx gain vector for
all paths and a phase that turns with each path's delay), so that the
eigenvector spans every path.

Note that with N2 = 2 two beams of any group on one ``n1'`` column span that
whole column. A single-beam eigenvector therefore gives nearly equal metrics in
the group that contains the beam and in the groups next to it along ``q2``,
and rounding decides between them. The cases use three paths on distinct
``n1'`` so that the generating group wins clearly.

Cases
-----

The cases are written by ``model/make_cases.py`` with fixed seeds. To
regenerate them, run ``make cases`` from the top directory (the target is in
``model/model.mk``). Every file begins with a ``//`` line that names the
generator, and the files are committed.

======================  ===============================================================
File                    One line per
======================  ===============================================================
``NAME.in.hex``         ingress beat, 50 hex digits: ``[191:0]`` ``s_axis_tdata``,
                        ``[193:192]`` ``s_axis_tuser``, ``[194]`` ``s_axis_tlast``
``NAME.out.hex``        report word, 17 hex digits: ``[63:0]`` ``m_axis_tdata``,
                        ``[64]`` ``m_axis_tlast``
``NAME.cfg.hex``        report, 8 hex digits: ``[19:0]`` ``THRESH``, ``[20]`` ``RANK2``,
                        ``[24:21]`` expected ``STEPS_MAX``, ``[29:25]`` subbands ``S``
``NAME.len.hex``        one line: ``[15:0]`` beats, ``[31:16]`` report words
======================  ===============================================================

Unused bits are zero. ``s_axis_tuser`` is 1 on the last vector of a subband
and 3 on the last vector of a report. In ``flow`` the second report ends with 2
instead, and the first fifteen beats of every vector carry random
``s_axis_tuser`` bits, which the engine must ignore.

The generator prints a summary of every case. The figures below are from
``python3 model/make_cases.py``. The steps list every solve, the wideband last,
and the selected beams are ``n(l, m)``.

============  ==========================  =========  ===========  ================================  =================================
Case          Subbands x vectors          Rank       THRESH       Steps per solve                   Selected group and beams
============  ==========================  =========  ===========  ================================  =================================
workload      3 x 4                       2          64           5 4 5 5                           (2, 1): 3 10 6 9
rank1         4 x 2                       1          64           2 2 2 2 3                         (1, 3): 5 12 0 15
sb19          19 x 1                      2          64           3 to 6                            (3, 0): 0 9 14 6
flow          2 x 2, three reports        2, 1, 2    64, 300, 16  7 4 4, 2 2 2, 6 8 7               (0, 0), (3, 2), (1, 1)
saturation    9 subbands, 561 vectors     2          64           7 5 8 8 8 8 7 5 8 8               (0, 0): 5 2 6 12
threshold     2 x 2, two reports          2          2^20 - 1, 0  1 1 1, then 8 8 8                 (2, 3): 9 0 6 11
directed      4 x 2, then 4 x 1           2, 2       64, 64       7 1 3 7 5, 6 8 8 1 8              (1, 1): 5 12 9 11, (2, 1): 10 4 13 7
resets        1 x 1                       2          64           4 1                               (3, 3): 10 5 2 14
apb           2 x 1                       1          5            2 2 3                             (0, 1): 14 3 6 4
============  ==========================  =========  ===========  ================================  =================================

In every case the selected group is the generating group, and the beams of
the generating paths are among the four selected. Some cases need a word on
what they check:

* ``saturation`` has eight subbands of 70 full-scale vectors (parts -2048 and
  2047), the fewest that saturate the wideband, because one wideband add
  contributes at most ``rnd(2^31 - 1, 3) = 2^28``. Subband 1 is a single
  vector whose largest part is exactly 40,000 (``n = 16``). The strongest beam
  has phases in steps of 90 degrees, so cross terms saturate too. Because
  ``sat32`` acts on each part, a Hermitian pair then holds 2^31 - 1 and -2^31,
  and those matrices have ``n = 32``.
* ``threshold`` runs one channel twice. At ``THRESH`` = 2^20 - 1 every solve
  stops after one step, and at 0 every solve runs eight steps, because the
  three paths have nearly equal powers.
* ``directed`` has a muted subband 1, which keeps the iterates it starts from
  in one step. Subband 2 is a channel on ports 0 and 1 only with
  ``h[r][1] = j h[r][0]``. The strongest path is on ``m = 5``, where this
  subband has a large coefficient, and its coefficients on ``m = 1`` lie at
  -90 degrees, so the report carries phase index 6 next to 0.
  Its second report has one subband with three paths of group (2, 1), then one
  subband for each path alone, without noise. In those three subbands the
  coefficients of the other selected beams are exactly 0, and a change of one
  unit, such as a wrong last bit in the cosine table, moves their phase index.
  The last path is orthogonal to both iterates that its subband starts from, so
  both norms are zero and the subband keeps the eigenvectors of the one before
  it after one step, as the zero-norm rule of the specification says.

Tests
-----

``python3 -m pytest -q model/test_model.py`` runs in about 4 s. It checks the
rounding and saturation rules, the tables, the rsqrt range and accuracy, the
seeds, the zero-norm rule, the octant boundaries, the ``k1`` and ``k2``
thresholds and the selection order. It also reruns the model on every case
file and compares the report words and ``STEPS_MAX``, so stale case files fail.

=======================  ======  ======================================================
Test                     Result  Note
=======================  ======  ======================================================
``test_rsqrt_accuracy``  fails   worst error 0.037 % against a target of 0.01 %
all 27 others            pass    ``test_rsqrt_specified_bound`` checks the 0.04 % of
                                 the specification
=======================  ======  ======================================================

The rsqrt error is largest at the first table entry (N = 1 gives 0.037 %) and
falls to 0.006 % at the last one. It comes from the one Newton step on a table
of 48 entries, so a tighter target needs a longer table or a second step.

Power checks
------------

Two tests measure the received power of the precoder that is built from the
reported fields (beams, ``k1``, ``k2`` and phases, as in TS 38.214 section
5.2.2.2.3). The figures come from
``python3 -m pytest -q -s model/test_model.py -k power``.

The first uses a line-of-sight channel ``h_n = exp(-j 2 pi 4 n1 / 32)``, equal
along N2 and on both polarizations, with four different Rx gains, at rank 1.
The strongest selected beam must be ``l = 4`` (``q1 = 0``, ``n1' = 1``), and
``|H w|^2`` must reach 90 % of the matched precoder ``conj(h) / |h|``. The
model picks group (0, 2) with beams ``(4, 2)`` and ``(4, 6)``, which together
span the N2 column (see the note under Channels).

The second uses the ``workload`` channels. Per subband, the power of layer 0
must reach 70 % of the largest eigenvalue of the subband covariance, and the
power captured by the span of both layers 70 % of the sum of the two largest.

==================  ========  ======================  =========================
Channel             Subband   Layer 0                 Both layers
==================  ========  ======================  =========================
line of sight       0, 1      1.000, 1.000
workload            0         0.983                   0.982
workload            1         0.996                   0.992
workload            2         0.965                   0.992
==================  ========  ======================  =========================

The power checks catch a conjugation on the wrong operand of the covariance
update (layer 0 power 0.000, strongest beam ``l = 28``) and a negated sine in
the beam table. A conjugated broadcast alone is caught only by
``test_covariance_hermitian``. The matrix is then no longer Hermitian, but its
columns still lie in the span of ``conj(h[r])``, so the iterates find the right
subspace and the power stays high.

The generator's summary gives the same figures for every case. Layer 0
reaches 0.93 or more in 40 of the 55 subbands that have a figure (the muted
subband of ``directed`` has none). Below that are eight subbands of ``sb19``
(0.63 to 0.91, where a single vector favours a path that is weak in the
wideband, and ``k1`` is a wideband field), two ``threshold`` subbands (0.81
after one step from the seeds, and 0.88), subband 2 of ``directed`` (0.10,
a channel on two ports that no selected beam matches well), and the four
subbands of its second report (0.01 to 0.57). There each subband carries one
path alone, or all three, while the wideband amplitudes weight the three paths
as the whole report sees them.
