"""Reference model of Elara-ADI: the FP32 Thomas solve of each line and the corner turn.

Every value is an FP32 bit pattern held in a Python int, and the arithmetic is
taken from elara_fp, so the model matches the RTL bit for bit. Lines are
independent of one another and of BATCH_LINES, so the model works on whole job
lines and leaves the batch interleaving to the testbench.

Accuracy against float64. For a line whose pivots dominate, |b(i)| >= 2
(|a(i)| + |c(i)|), the model's solution x satisfies

    |A x - d|_inf <= RESIDUAL_BOUND * (|A|_inf |x|_inf + |d|_inf)

with RESIDUAL_BOUND = 2^-19 (32 units of FP32 rounding). Thomas elimination is
backward stable under diagonal dominance, with a backward error of a few
roundings a point: two fused multiply-adds, one product and a reciprocal of at
most 1 ulp in the forward pass, and one fused multiply-add in the back pass.
Dominance by two keeps |c'| below 1/2, so rounding errors from earlier points
are damped rather than summed, and the bound does not grow with the line
length. The generator asserts this bound on every clean line. The worst
residual over the committed cases is about 6e-8, some thirty times below it.

The normwise bound says little about the small components of x, so each
component is also held to its own bound. Row by row,

    |d - A x|_i <= COMPONENT_BOUND * (|A| |x| + |d|)_i

with COMPONENT_BOUND = 5 u (u = 2^-24), and against the float64 solution,

    |x_i - x64_i| <= (COMPONENT_BOUND + REFERENCE_SLACK) * (|A^-1| (|A| |x| + |d|))_i.

doc/verification.rst derives the constant. The RTL is held to the model exactly.
"""

import math

import numpy as np

import elara_fp

TILE_LINES = 32
MAX_LINE_LEN = 32
RESIDUAL_BOUND = 2.0 ** -19
COMPONENT_BOUND = 5 * 2.0 ** -24
REFERENCE_SLACK = 2.0 ** -48

ZERO_PIVOT = 1
OVERFLOW = 2
NAN = 4

SIGN = 0x80000000
POSITIVE_ZERO = 0x00000000


def negate(value):
    return value ^ SIGN


def _flag_bits(flags):
    """ERROR bits of one elara_fp result."""
    return (ZERO_PIVOT if flags["zero"] else 0) | (OVERFLOW if flags["overflow"] else 0) | (NAN if flags["nan"] else 0)


def forward(a, b, c, d):
    """c', d' and the ERROR bits of the forward elimination of one line."""
    n = len(b)
    assert 1 <= n <= MAX_LINE_LEN and len(a) == len(c) == len(d) == n
    flags = 0
    c_prime = [0] * n
    d_prime = [0] * n
    for i in range(n):
        if i == 0:
            m, e = b[0], d[0]
        else:
            m, f_m = elara_fp.fma(negate(a[i]), c_prime[i - 1], b[i])
            e, f_e = elara_fp.fma(negate(a[i]), d_prime[i - 1], d[i])
            flags |= _flag_bits(f_m) | _flag_bits(f_e)
        r, f_r = elara_fp.recip(m)
        flags |= _flag_bits(f_r)
        if i < n - 1:
            c_prime[i], f_c = elara_fp.mul(c[i], r)
            flags |= _flag_bits(f_c)
        else:
            c_prime[i] = POSITIVE_ZERO
        d_prime[i], f_d = elara_fp.mul(e, r)
        flags |= _flag_bits(f_d)
    return c_prime, d_prime, flags


def solve_line(a, b, c, d):
    """x and the ERROR bits of one line, given four lists of n FP32 patterns.

    a[0] and c[n-1] are never used, whatever they hold.
    """
    n = len(b)
    c_prime, d_prime, flags = forward(a, b, c, d)
    x = [0] * n
    x[n - 1] = d_prime[n - 1]
    for i in range(n - 2, -1, -1):
        x[i], f_x = elara_fp.fma(negate(c_prime[i]), x[i + 1], d_prime[i])
        flags |= _flag_bits(f_x)
    return x, flags


def tile_beats(rows, n, transpose):
    """The 16 n output beats of one tile as (last, data) pairs.

    rows holds the x lists of the lines written into the tile, row 0 first.
    Rows that no line has written are sent as +0.
    """
    assert len(rows) <= TILE_LINES

    def element(r, col):
        return rows[r][col] if r < len(rows) else POSITIVE_ZERO

    elements = []
    if transpose:
        for col in range(n):
            for r in range(TILE_LINES):
                elements.append(element(r, col))
    else:
        for r in range(TILE_LINES):
            for col in range(n):
                elements.append(element(r, col))
    beats = []
    count = len(elements) // 2
    for k in range(count):
        data = elements[2 * k] | (elements[2 * k + 1] << 32)
        beats.append((k == count - 1, data))
    return beats


class CornerTurn:
    """Tiles of 32 job lines, with the flush rule of the result stream."""

    def __init__(self, n, transpose):
        self.n = n
        self.transpose = transpose
        self.rows = []
        self.beats = []

    def write_line(self, x):
        self.rows.append(x)
        if len(self.rows) == TILE_LINES:
            self.beats += tile_beats(self.rows, self.n, self.transpose)
            self.rows = []

    def flush(self):
        """Close a partial tile. An empty tile sends nothing."""
        if self.rows:
            self.beats += tile_beats(self.rows, self.n, self.transpose)
            self.rows = []


def job_beats(lines_x, n, transpose, flush_at_end=True):
    """Output beats of a job whose lines are all written, then flushed."""
    turn = CornerTurn(n, transpose)
    for x in lines_x:
        turn.write_line(x)
    if flush_at_end:
        turn.flush()
    return turn.beats


# float64 reference

def to_float(value):
    return float(np.array([value], dtype=np.uint32).view(np.float32)[0])


def thomas_float64(a, b, c, d):
    """Thomas solve in float64 of one line given as floats, a[0] and c[-1] ignored."""
    n = len(b)
    cp = [0.0] * n
    dp = [0.0] * n
    for i in range(n):
        m = b[i] - (a[i] * cp[i - 1] if i else 0.0)
        e = d[i] - (a[i] * dp[i - 1] if i else 0.0)
        cp[i] = c[i] / m if i < n - 1 else 0.0
        dp[i] = e / m
    x = [0.0] * n
    x[n - 1] = dp[n - 1]
    for i in range(n - 2, -1, -1):
        x[i] = dp[i] - cp[i] * x[i + 1]
    return x


def line_floats(a, b, c, d):
    """The four coefficient lists as floats, with a[0] and c[-1] taken as zero."""
    n = len(b)
    return ([to_float(v) if i else 0.0 for i, v in enumerate(a)],
            [to_float(v) for v in b],
            [to_float(v) if i < n - 1 else 0.0 for i, v in enumerate(c)],
            [to_float(v) for v in d])


def componentwise_errors(a, b, c, d, x):
    """Componentwise backward error and forward-error ratio of one line, with the worst points.

    The backward error is max_i |d - A x|_i / (|A| |x| + |d|)_i. The forward ratio is
    max_i |x_i - x64_i| / bound_i, where bound_i is the forward bound of the module docstring,
    so a line passes when it is at most 1.
    """
    av, bv, cv, dv = line_floats(a, b, c, d)
    n = len(bv)
    matrix = np.diag(bv)
    for i in range(1, n):
        matrix[i, i - 1] = av[i]
        matrix[i - 1, i] = cv[i - 1]
    xv = np.array([to_float(v) for v in x])
    dv = np.array(dv)
    with np.errstate(all="ignore"):
        residual = np.abs(dv - matrix @ xv)
        scale = np.abs(matrix) @ np.abs(xv) + np.abs(dv)
        backward = np.where(scale > 0.0, residual / np.where(scale > 0.0, scale, 1.0),
                            np.where(residual == 0.0, 0.0, np.inf))
        reference = np.array(thomas_float64(av, bv, cv, list(dv)))
        bound = (COMPONENT_BOUND + REFERENCE_SLACK) * (np.abs(np.linalg.inv(matrix)) @ scale)
        error = np.abs(xv - reference)
        forward = np.where(bound > 0.0, error / np.where(bound > 0.0, bound, 1.0),
                           np.where(error == 0.0, 0.0, np.inf))
    backward = np.where(np.isnan(backward), np.inf, backward)
    forward = np.where(np.isnan(forward), np.inf, forward)
    worst_backward = int(np.argmax(backward))
    worst_forward = int(np.argmax(forward))
    return float(backward[worst_backward]), worst_backward, float(forward[worst_forward]), worst_forward


def relative_residual(a, b, c, d, x):
    """|A x - d|_inf / (|A|_inf |x|_inf + |d|_inf) in float64, for lists of FP32 patterns."""
    n = len(b)
    av = [to_float(v) if i else 0.0 for i, v in enumerate(a)]
    bv = [to_float(v) for v in b]
    cv = [to_float(v) if i < n - 1 else 0.0 for i, v in enumerate(c)]
    dv = [to_float(v) for v in d]
    xv = [to_float(v) for v in x]
    residual = 0.0
    norm_a = 0.0
    for i in range(n):
        row = bv[i] * xv[i]
        if i:
            row += av[i] * xv[i - 1]
        if i < n - 1:
            row += cv[i] * xv[i + 1]
        residual = max(residual, abs(row - dv[i]))
        norm_a = max(norm_a, abs(av[i]) + abs(bv[i]) + abs(cv[i]))
    scale = norm_a * max(abs(v) for v in xv) + max(abs(v) for v in dv)
    if not math.isfinite(residual) or scale == 0.0:
        return math.inf if residual else 0.0
    return residual / scale


def check_against_float64(a, b, c, d, x):
    """Assert the normwise and componentwise bounds, and return the four measures.

    They are the normwise residual, the normwise forward error against float64,
    the componentwise backward error and the componentwise forward ratio.
    """
    residual = relative_residual(a, b, c, d, x)
    assert residual <= RESIDUAL_BOUND, f"relative residual {residual:.3e} over {RESIDUAL_BOUND:.3e}"
    av, bv, cv, _ = line_floats(a, b, c, d)
    weak = [i for i in range(len(bv)) if not abs(bv[i]) >= 2.0 * (abs(av[i]) + abs(cv[i]))]
    assert not weak, f"point {weak[0]} is not dominant by two, which the componentwise bound needs"
    backward, backward_point, forward, forward_point = componentwise_errors(a, b, c, d, x)
    assert backward <= COMPONENT_BOUND, \
        f"componentwise backward error {backward:.3e} at point {backward_point}, over {COMPONENT_BOUND:.3e}"
    assert forward <= 1.0, \
        f"x({forward_point}) off the float64 solution by {forward:.3f} times its componentwise bound"
    n = len(b)
    reference = thomas_float64([to_float(v) if i else 0.0 for i, v in enumerate(a)],
                               [to_float(v) for v in b],
                               [to_float(v) if i < n - 1 else 0.0 for i, v in enumerate(c)],
                               [to_float(v) for v in d])
    largest = max(abs(v) for v in reference)
    error = max(abs(to_float(v) - r) for v, r in zip(x, reference))
    return residual, error / largest if largest else 0.0, backward, forward
