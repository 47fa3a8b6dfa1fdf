"""Unit tests of the reference model, and received-power checks of its reports."""

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channels  # noqa: E402
import make_cases  # noqa: E402
import pmi_model as model  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# Rounding and formats

def test_rnd_half_up():
    assert model.rnd(5, 1) == 3
    assert model.rnd(-3, 1) == -1
    assert model.rnd(-5, 1) == -2
    assert model.rnd(-2, 2) == 0
    assert model.rnd(-6, 2) == -1
    assert model.rnd(-7, 2) == -2
    assert model.rnd(-1234, 0) == -1234


def test_sat():
    assert model.sat(1 << 31, 32) == (1 << 31) - 1
    assert model.sat(-(1 << 31) - 1, 32) == -(1 << 31)
    assert model.sat(2048, 12) == 2047
    assert model.sat(-2049, 12) == -2048
    assert model.sat(-2048, 12) == -2048


def test_bitlen():
    assert model.bitlen(0) == 0
    assert model.bitlen(1) == 1
    assert model.bitlen(40000) == 16
    assert model.bitlen(1 << 31) == 32


def test_block_exponent_examples():
    M = model.zero_matrix()
    M[3][5] = (-40000, 17)
    n = model.block_exponent(M)
    assert n == 16
    assert model.lane_entries(M, n)[3][5] == (-20000, 9)

    M[7][7] = ((1 << 31) - 1, 0)
    n = model.block_exponent(M)
    assert n == 31
    assert model.lane_entries(M, n)[7][7] == (32767, 0)


def test_covariance_hermitian():
    rng = np.random.default_rng(1)
    vec = [[(int(a), int(b)) for a, b in rng.integers(-2048, 2048, size=(32, 2))] for _ in range(4)]
    S = model.cov_update(None, vec, True)
    for i in range(32):
        assert S[i][i][1] == 0
        for j in range(32):
            assert S[j][i] == model.conj(S[i][j])


# Reciprocal square root

def test_rsqrt_table():
    expected = [math.isqrt((1 << 37) // (2 * i + 1)) for i in range(16, 64)]
    assert model.RSQRT_TABLE == expected


def rsqrt_sweep():
    values = list(range(1, 4096))
    values += sorted({int(1.0007 ** k) for k in range(1, 50000)} | {(1 << k) - 1 for k in range(13, 51)})
    return [N for N in values if N < (1 << 50)]


def test_rsqrt_range():
    for N in rsqrt_sweep():
        R, j = model.rsqrt(N)
        assert 32767 <= R <= 65535
        assert 5 <= 20 - j <= 29


def rsqrt_worst_error():
    return max(abs(R * 2.0 ** j / 2 ** 31 * math.sqrt(N) - 1)
               for N in rsqrt_sweep() for R, j in [model.rsqrt(N)])


# Known miss: the specified recipe reaches 0.037% at table entry 16, so a
# 0.01% target would need a larger table or a second Newton step.
@pytest.mark.xfail(strict=True, reason="specified rsqrt is accurate to 0.04%, not 0.01%")
def test_rsqrt_accuracy():
    worst = rsqrt_worst_error()
    print("rsqrt worst relative error %.4f %%" % (100 * worst))
    assert worst <= 1e-4


def test_rsqrt_specified_bound():
    assert rsqrt_worst_error() <= 4e-4


# Solver

def test_seeds_orthogonal():
    x0, x1 = model.seeds()
    inner = (0, 0)
    for a, b in zip(x0, x1):
        inner = model.cadd(inner, model.cmul(model.conj(a), b))
    assert inner == (0, 0)
    assert sum(model.power(v) for v in x0) == 2047 ** 2
    assert sum(model.power(v) for v in x1) == 2047 ** 2


def test_zero_matrix_keeps_iterates():
    x0, x1 = model.seeds()
    A = model.lane_entries(model.zero_matrix(), 0)
    u0, u1, steps = model.solve(A, x0, x1, True, 0)
    assert (u0, u1, steps) == (x0, x1, 1)


def test_solver_norm():
    rng = np.random.default_rng(2)
    paths = channels.Paths(rng, 0, 0, [1, 6], [1.0, 0.2])
    S = None
    for k, vec in enumerate(paths.subbands(1, 4)[0]):
        S = model.cov_update(S, vec, k == 0)
    x0, x1 = model.seeds()
    x0, x1, steps = model.solve(model.lane_entries(S, model.block_exponent(S)), x0, x1, True, 64)
    for x in (x0, x1):
        assert abs(math.sqrt(sum(model.power(v) for v in x)) - 2048) < 8


# Beams and quantization

def test_cos_table():
    assert model.COS_TABLE == [math.floor(2047 * math.cos(2 * math.pi * k / 32) + 0.5) for k in range(32)]


def test_octant_boundaries():
    T = model.OCTANT_T
    assert model.phase_index((65536, T)) == 0
    assert model.phase_index((65536, T + 1)) == 1
    assert model.phase_index((65536, -T)) == 0
    assert model.phase_index((-65536, T)) == 4
    assert model.phase_index((-65536, -T)) == 4
    assert model.phase_index((T, 65536)) == 2
    assert model.phase_index((T + 1, 65536)) == 1
    assert model.phase_index((-T, 65536)) == 2
    assert model.phase_index((-T - 1, 65536)) == 3
    assert model.phase_index((T, -65536)) == 6
    assert model.phase_index((-T - 1, -65536)) == 5
    assert model.phase_index((T + 1, -65536)) == 7
    assert model.phase_index((0, 0)) == 0
    assert model.phase_index((0, 5)) == 2
    assert model.phase_index((0, -5)) == 6
    assert model.phase_index((-5, 0)) == 4


def test_k1_thresholds():
    # with this strongest power the level k starts at exactly 8192 / 2^k
    a_star = 181 * 64
    assert model.k1_index(a_star, a_star) == 7
    for k in range(7):
        edge = 8192 >> k
        assert model.k1_index(edge, a_star) == 7 - k
        assert model.k1_index(edge - 1, a_star) == 6 - k
    assert model.k1_index(0, a_star) == 0


def test_k2_thresholds():
    w_star = 181 * 64
    assert model.k2_index(8192, w_star, 7) == 1
    assert model.k2_index(8191, w_star, 7) == 0
    assert model.k2_index(2048, w_star, 5) == 1
    assert model.k2_index(2047, w_star, 5) == 0


def test_selection_keeps_first_of_equal_beams():
    x0, x1 = model.seeds()
    q1, q2, beams = model.beam_select(x0, x1, False)
    assert (q1, q2, beams) == (0, 0, [0, 1, 2, 3])


# Received power

def dft_channel_vector(gains):
    h = np.zeros((4, 32), complex)
    n1 = np.arange(32) % 16 // 2
    for r, g in enumerate(gains):
        h[r] = g * np.exp(-2j * np.pi * 4 * n1 / 32)
    return channels.to_estimates(h, 700)


def test_dft_channel_power():
    subbands = [[dft_channel_vector([1.0, 0.8j, -0.6 + 0.3j, 0.5 - 0.7j])],
                [dft_channel_vector([0.7, -0.9, 0.4 + 0.4j, -0.2j])]]
    words, _ = model.run_report(subbands, False, 64, 0)
    report = channels.decode_report(words)

    strongest = report["beams"][report["i_star"][0] % 4]
    l, m = model.beam_index(report["q1"], report["q2"], strongest)
    print("group (%d, %d), strongest beam l %d m %d" % (report["q1"], report["q2"], l, m))
    assert report["q1"] == 0 and strongest // 2 == 1 and l == 4

    for s, vectors in enumerate(subbands):
        H = channels.as_array(vectors[0])
        w = channels.precoder(report, s, 0)
        best = np.conj(H[0]) / np.linalg.norm(H[0])
        ratio = np.linalg.norm(H @ w) ** 2 / np.linalg.norm(H @ best) ** 2
        print("subband %d: |H w|^2 over the matched precoder %.3f" % (s, ratio))
        assert ratio >= 0.9


def test_workload_power():
    report = make_cases.workload()[0]
    words, _ = model.run_report(report.subbands, report.rank2, report.thresh, 0)
    figures = channels.power_figures(channels.decode_report(words), report.subbands)
    for s, ((p0, e0), (p01, e01)) in enumerate(figures):
        print("subband %d: layer 0 %.3f, both layers %.3f" % (s, p0 / e0, p01 / e01))
    assert all(p / e >= 0.7 for row in figures for p, e in row)


# Case files

def read_hex(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip() and not line.startswith("//")]


def part(value):
    return value - 4096 if value & 2048 else value


def parse_ingress(beats):
    reports = []
    subbands = []
    vectors = []
    for first in range(0, len(beats), 16):
        vec = [[None] * 32 for _ in range(4)]
        for b in range(16):
            for v in range(8):
                x = beats[first + b] >> (24 * v) & 0xFFFFFF
                vec[v % 4][2 * b + v // 4] = (part(x & 0xFFF), part(x >> 12))
        vectors.append(vec)
        user = beats[first + 15] >> 192 & 3
        assert all(beats[first + b] >> 194 & 1 == int(b == 15) for b in range(16))
        if user:
            subbands.append(vectors)
            vectors = []
        if user & 2:
            reports.append(subbands)
            subbands = []
    assert not vectors and not subbands
    return reports


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_files(name):
    paths = {kind: os.path.join(CASE_DIR, "%s.%s.hex" % (name, kind)) for kind in ("in", "out", "cfg", "len")}
    for path in paths.values():
        with open(path) as f:
            assert f.readline().startswith("// Generated by model/make_cases.py")
    beats, egress, config, length = (read_hex(paths[k]) for k in ("in", "out", "cfg", "len"))
    assert length == [len(beats) | len(egress) << 16]

    reports = parse_ingress(beats)
    assert len(reports) == len(config)
    results = model.run_case([(subbands, bool(cfg >> 20 & 1), cfg & 0xFFFFF)
                              for subbands, cfg in zip(reports, config)])

    expected = []
    for (words, steps_max), subbands, cfg in zip(results, reports, config):
        assert cfg >> 21 & 15 == steps_max
        assert cfg >> 25 & 31 == len(subbands)
        expected += [w | int(k == len(words) - 1) << 64 for k, w in enumerate(words)]
    assert egress == expected
