"""Channel estimates for the cases, and the float precoder of a report."""

import numpy as np

import pmi_model as model

FULL_SCALE = 2048


def beam_vector(l, m):
    e = np.arange(16)
    return np.exp(2j * np.pi * (l * (e // 2) + 4 * m * (e % 2)) / 32)


def group_beam(q1, q2, n):
    return beam_vector(*model.beam_index(q1, q2, n))


def to_estimates(h, peak):
    """Scale a 4 x 32 complex array to the given peak part and round to 12-bit ints."""
    h = h * (peak / np.max(np.abs(np.concatenate([h.real, h.imag]))))
    parts = np.clip(np.round(np.stack([h.real, h.imag], axis=-1)), -FULL_SCALE, FULL_SCALE - 1)
    return [[(int(parts[r, p, 0]), int(parts[r, p, 1])) for p in range(32)] for r in range(4)]


def as_array(vec):
    return np.array([[complex(*x) for x in row] for row in vec])


class Paths:
    """Propagation paths along beams of one orthogonal group.

    Every path has one polarization state, so it adds one dimension to the
    covariance. A path that leaves the base station along beam b arrives with
    the spatial signature conj(b), so that b is the matched precoder. With
    coherent paths all paths share one Rx gain vector and keep their own
    amplitude, with a phase that turns with their delay from vector to vector.
    The covariance is then rank 1 and its eigenvector spans every path.
    """

    def __init__(self, rng, q1, q2, beams, powers, noise=0.01, coherent=False):
        self.rng = rng
        self.q1, self.q2 = q1, q2
        self.beams = list(beams)
        self.signatures = []
        for n, level in zip(beams, powers):
            ratio = rng.uniform(0.5, 1.0) * np.exp(2j * np.pi * rng.uniform())
            pols = np.array([1.0, ratio]) / np.sqrt(1 + abs(ratio) ** 2)
            signature = np.concatenate([pols[0] * group_beam(q1, q2, n),
                                        pols[1] * group_beam(q1, q2, n)])
            self.signatures.append(np.sqrt(level) * np.conj(signature))
        self.noise = noise
        self.coherent = coherent
        self.phases = rng.uniform(size=len(self.signatures))
        self.delays = rng.uniform(-0.08, 0.08, size=len(self.signatures))
        self.count = 0

    def raw(self):
        rng = self.rng
        h = np.zeros((4, 32), complex)
        common = (rng.normal(size=4) + 1j * rng.normal(size=4)) / np.sqrt(2)
        for k, signature in enumerate(self.signatures):
            if self.coherent:
                gains = common * np.exp(2j * np.pi * (self.phases[k] - self.delays[k] * self.count))
            else:
                gains = (rng.normal(size=4) + 1j * rng.normal(size=4)) / np.sqrt(2)
            h += np.outer(gains, signature)
        h += self.noise * (rng.normal(size=(4, 32)) + 1j * rng.normal(size=(4, 32)))
        self.count += 1
        return h

    def vector(self, low=0.25, high=0.5):
        return to_estimates(self.raw(), self.rng.uniform(low, high) * FULL_SCALE)

    def subbands(self, count, per_subband):
        return [[self.vector() for _ in range(per_subband)] for _ in range(count)]


def full_scale_vector(paths):
    h = paths.raw()
    return [[(FULL_SCALE - 1 if h[r, p].real >= 0 else -FULL_SCALE,
              FULL_SCALE - 1 if h[r, p].imag >= 0 else -FULL_SCALE)
             for p in range(32)] for r in range(4)]


def covariance(vectors):
    R = np.zeros((32, 32), complex)
    for vec in vectors:
        H = as_array(vec)
        R += H.conj().T @ H
    return R


# Precoder of a report

def decode_report(words):
    word = words[0]
    q1, q2 = word & 3, word >> 2 & 3
    beams = [word >> (4 + 4 * i) & 15 for i in range(4)]
    layers = (word >> 20 & 1) + 1
    num_subbands = word >> 21 & 31
    i_star = [word >> 26 & 7, word >> 29 & 7]
    number = word >> 32 & 0xFFFF
    k1 = [[words[1] >> (24 * l + 3 * i) & 7 for i in range(8)] for l in range(2)]
    fields = []
    for s in range(num_subbands):
        word = words[2 + s]
        fields.append([[(word >> (32 * l + 4 * i) & 1, word >> (32 * l + 4 * i + 1) & 7)
                        for i in range(8)] for l in range(2)])
    return dict(q1=q1, q2=q2, beams=beams, layers=layers, num_subbands=num_subbands,
                i_star=i_star, number=number, k1=k1, fields=fields)


def precoder(report, subband, layer):
    """Unit-norm precoder of one layer on one subband, from the reported fields."""
    w = np.zeros(32, complex)
    for i in range(8):
        k1 = report["k1"][layer][i]
        if k1 == 0:
            continue
        k2, c = report["fields"][subband][layer][i]
        amplitude = 2.0 ** (-(7 - k1) / 2) * (1.0 if k2 else np.sqrt(0.5))
        beam = group_beam(report["q1"], report["q2"], report["beams"][i % 4])
        pol = i // 4
        w[16 * pol:16 * pol + 16] += amplitude * np.exp(2j * np.pi * c / 8) * beam
    return w / np.linalg.norm(w)


def power_figures(report, subband_vectors):
    """Per subband: (power of layer 0, first eigenvalue) and at rank 2 also
    (power captured by the span of both layers, sum of the first two eigenvalues)."""
    figures = []
    for s, vectors in enumerate(subband_vectors):
        R = covariance(vectors)
        eigenvalues = np.linalg.eigvalsh(R)[::-1]
        w = precoder(report, s, 0)
        row = [(float(np.real(w.conj() @ R @ w)), float(eigenvalues[0]))]
        if report["layers"] == 2:
            Q, _ = np.linalg.qr(np.stack([w, precoder(report, s, 1)], axis=1))
            row.append((float(np.real(np.trace(Q.conj().T @ R @ Q))), float(eigenvalues[0] + eigenvalues[1])))
        figures.append(row)
    return figures
