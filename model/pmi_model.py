"""Bit-exact reference model of pmi_engine."""

PORTS = 32
RX = 4
MAX_STEPS = 8


# Integer helpers

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def bitlen(m):
    return m.bit_length()


# Complex values are (re, im) tuples of ints

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def crnd(a, s):
    return (rnd(a[0], s), rnd(a[1], s))


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def power(a):
    return a[0] * a[0] + a[1] * a[1]


def peak(values):
    return max(max(abs(v[0]), abs(v[1])) for v in values)


def zero_matrix():
    return [[(0, 0)] * PORTS for _ in range(PORTS)]


# Covariance

def cov_update(S, vec, first):
    if first:
        S = zero_matrix()
    out = []
    for i in range(PORTS):
        row = []
        for j in range(PORTS):
            acc = S[i][j]
            for r in range(RX):
                acc = cadd(acc, cmul(conj(vec[r][i]), vec[r][j]))
            row.append(csat(acc, 32))
        out.append(row)
    return out


def wideband_add(W, S, first):
    if first:
        W = zero_matrix()
    return [[csat(cadd(W[i][j], crnd(S[i][j], 3)), 32) for j in range(PORTS)]
            for i in range(PORTS)]


def block_exponent(M):
    return bitlen(max(peak(row) for row in M))


def lane_entries(M, n):
    s = max(0, n - 15)
    return [[csat(crnd(x, s), 16) for x in row] for row in M]


# Reciprocal square root

RSQRT_TABLE = [
    64535, 62664, 60947, 59363, 57897, 56535, 55264, 54076, 52961, 51912, 50923, 49988,
    49104, 48264, 47466, 46707, 45983, 45291, 44630, 43997, 43390, 42807, 42248, 41710,
    41191, 40692, 40211, 39746, 39297, 38862, 38442, 38035, 37641, 37259, 36888, 36528,
    36179, 35839, 35509, 35187, 34875, 34570, 34273, 33984, 33702, 33427, 33158, 32896,
]
RSQRT_FIRST = 16


def rsqrt(N):
    k = bitlen(N)
    j = (32 - k) // 2
    m = N << (2 * j) if j >= 0 else N >> (-2 * j)
    R0 = RSQRT_TABLE[(m >> 26) - RSQRT_FIRST]
    a = R0 * R0
    b = ((m >> 16) * a) >> 14
    c = max(0, 3 * (1 << 32) - b)
    R = min((R0 * (c >> 16)) >> 17, 65535)
    return R, j


# Solver

def seeds():
    x0 = [(0, 0)] * PORTS
    x1 = [(0, 0)] * PORTS
    x0[0] = (2047, 0)
    x1[16] = (2047, 0)
    return x0, x1


def mat_vec(A, x):
    out = []
    for row in A:
        acc = (0, 0)
        for a, b in zip(row, x):
            acc = cadd(acc, cmul(a, b))
        out.append(acc)
    return out


def scale_down(y):
    t = max(0, bitlen(peak(y)) - 15)
    return t, [csat(crnd(v, t), 16) for v in y]


def normalize(z, fallback):
    N = sum(power(v) for v in z)
    if N == 0:
        return N, None, None, list(fallback)
    R, j = rsqrt(N)
    u = [csat(crnd((v[0] * R, v[1] * R), 20 - j), 12) for v in z]
    return N, R, j, u


def change(u, x):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(u, x))


def solver_step(A16, x0, x1, rank2):
    y = [mat_vec(A16, x0), mat_vec(A16, x1)]
    t0, z0 = scale_down(y[0])
    t1, z1 = scale_down(y[1])

    N0, R0, j0, u0 = normalize(z0, x0)

    # Gram-Schmidt against u0
    c = (0, 0)
    for a, b in zip(u0, z1):
        c = cadd(c, cmul(conj(a), b))
    d = crnd(c, 11)
    e = [crnd(cmul(d, a), 11) for a in u0]
    v = [csub(a, b) for a, b in zip(z1, e)]

    N1, R1, j1, u1 = normalize(v, x1)

    D = change(u0, x0)
    if rank2:
        D += change(u1, x1)

    info = dict(y=y, t=[t0, t1], z=[z0, z1], N0=N0, R0=R0, j0=j0,
                c=c, d=d, e=e, v=v, N1=N1, R1=R1, j1=j1)
    return u0, u1, D, info


def solve(A16, x0, x1, rank2, thresh, trace=None):
    steps = 0
    while steps < MAX_STEPS:
        x0_new, x1_new, D, info = solver_step(A16, x0, x1, rank2)
        steps += 1
        if trace is not None:
            info["change"] = D
            trace.append(info)
        x0, x1 = x0_new, x1_new
        if D <= thresh:
            break
    return x0, x1, steps


# Beams

COS_TABLE = [
    2047, 2008, 1891, 1702, 1447, 1137, 783, 399,
    0, -399, -783, -1137, -1447, -1702, -1891, -2008,
    -2047, -2008, -1891, -1702, -1447, -1137, -783, -399,
    0, 399, 783, 1137, 1447, 1702, 1891, 2008,
]


def beam_index(q1, q2, n):
    return 4 * (n // 2) + q1, 4 * (n % 2) + q2


def beam_element(l, m, e):
    k = (l * (e // 2) + 4 * m * (e % 2)) % 32
    return (COS_TABLE[k], COS_TABLE[(k - 8) % 32])


def projection(v, beam, pol):
    l, m = beam
    acc = (0, 0)
    for e in range(16):
        acc = cadd(acc, cmul(conj(beam_element(l, m, e)), v[16 * pol + e]))
    return csat(crnd(acc, 10), 18)


def beam_select(v0, v1, rank2):
    layers = [v0, v1] if rank2 else [v0]
    best = None
    for g in range(16):
        q1, q2 = g // 4, g % 4
        kept = []
        for n in range(16):
            beam = beam_index(q1, q2, n)
            P = sum(power(projection(v, beam, pol)) for v in layers for pol in range(2))

            # insert after every entry that is at least as large
            slot = len(kept)
            while slot > 0 and P > kept[slot - 1][0]:
                slot -= 1
            kept.insert(slot, (P, n))
            del kept[4:]

        metric = sum(P for P, _ in kept)
        if best is None or metric > best[0]:
            best = (metric, q1, q2, [n for _, n in kept])
    return best[1], best[2], best[3]


def coefficients(v, q1, q2, beams):
    return [projection(v, beam_index(q1, q2, beams[i % 4]), i // 4) for i in range(8)]


# Quantization

OCTANT_T = 27146


def k1_index(a, a_star):
    for k in range(7):
        if a * 181 * (1 << k) >= a_star * 128:
            return 7 - k
    return 0


def k2_index(a, a_star, k1):
    return 1 if a * 181 * (1 << (7 - k1)) >= a_star * 128 else 0


def phase_index(z):
    a, b = abs(z[0]), abs(z[1])
    if b * 65536 <= a * OCTANT_T:
        return 0 if z[0] >= 0 else 4
    if a * 65536 <= b * OCTANT_T:
        return 2 if z[1] >= 0 else 6
    if z[0] > 0:
        return 1 if z[1] > 0 else 7
    return 3 if z[1] > 0 else 5


def quantize(wideband, subbands):
    """wideband: 8 coefficients of matrix 19, subbands: 8 coefficients per subband."""
    amplitude = [power(w) for w in wideband]
    i_star = amplitude.index(max(amplitude))
    k1 = [k1_index(a, amplitude[i_star]) for a in amplitude]

    fields = []
    for w in subbands:
        w_star = w[i_star]
        k2 = []
        c = []
        for i in range(8):
            if k1[i] == 0:
                k2.append(0)
                c.append(0)
                continue
            k2.append(k2_index(power(w[i]), power(w_star), k1[i]))
            c.append(phase_index(cmul(w[i], conj(w_star))))
        fields.append((k2, c))
    return i_star, k1, fields


# Report words

def report_words(q1, q2, beams, rank2, i_star, k1, fields, report_number):
    """i_star, k1 and fields per layer (layer 1 ignored at rank 1), fields[l][s] = (k2, c)."""
    layers = 2 if rank2 else 1
    num_subbands = len(fields[0])

    word = q1 | q2 << 2
    for i, n in enumerate(beams):
        word |= n << (4 + 4 * i)
    word |= (layers - 1) << 20
    word |= num_subbands << 21
    for l in range(layers):
        word |= i_star[l] << (26 + 3 * l)
    word |= (report_number % 65536) << 32
    words = [word]

    word = 0
    for l in range(layers):
        for i in range(8):
            word |= k1[l][i] << (24 * l + 3 * i)
    words.append(word)

    for s in range(num_subbands):
        word = 0
        for l in range(layers):
            k2, c = fields[l][s]
            for i in range(8):
                word |= (k2[i] | c[i] << 1) << (32 * l + 4 * i)
        words.append(word)
    return words


# Report and case

MAX_SUBBANDS = 19
WIDEBAND = 19


def run_report_detail(vectors_by_subband, rank2, thresh, report_number):
    subbands = vectors_by_subband[:MAX_SUBBANDS]
    store = {}
    steps = []
    exponents = []
    x0, x1 = seeds()
    W = None

    for s, vectors in enumerate(subbands):
        S = None
        for k, vec in enumerate(vectors):
            S = cov_update(S, vec, k == 0)
        n = block_exponent(S)
        x0, x1, count = solve(lane_entries(S, n), x0, x1, rank2, thresh)
        store[s] = (x0, x1)
        steps.append(count)
        exponents.append(n)
        W = wideband_add(W, S, s == 0)

    n = block_exponent(W)
    x0, x1, count = solve(lane_entries(W, n), x0, x1, rank2, thresh)
    store[WIDEBAND] = (x0, x1)
    steps.append(count)
    exponents.append(n)

    q1, q2, beams = beam_select(x0, x1, rank2)
    i_star = [0, 0]
    k1 = [[0] * 8, [0] * 8]
    fields = [None, None]
    for l in range(2 if rank2 else 1):
        wideband = coefficients(store[WIDEBAND][l], q1, q2, beams)
        per_subband = [coefficients(store[s][l], q1, q2, beams) for s in range(len(subbands))]
        i_star[l], k1[l], fields[l] = quantize(wideband, per_subband)

    words = report_words(q1, q2, beams, rank2, i_star, k1, fields, report_number)
    return dict(words=words, steps=steps, steps_max=max(steps), exponents=exponents,
                store=store, q1=q1, q2=q2, beams=beams, i_star=i_star, k1=k1,
                fields=fields, wideband=W)


def run_report(vectors_by_subband, rank2, thresh, report_number):
    detail = run_report_detail(vectors_by_subband, rank2, thresh, report_number)
    return detail["words"], detail["steps_max"]


def run_case(reports):
    """reports: list of (vectors_by_subband, rank2, thresh), run in order after a core reset."""
    return [run_report(vectors, rank2, thresh, number)
            for number, (vectors, rank2, thresh) in enumerate(reports)]
