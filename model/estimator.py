"""SFO estimator model.

Bit-accurate with the RTL. The Newton step follows the reference thesis on
low-complexity linearization and SFO compensation, Section 4.5 and
Appendix A.2.
"""

from dataclasses import dataclass

import numpy as np

# lane term formats
TERM_BITS = 28
SUM_BITS = 29
LANES = 4
WINDOW_CYCLES = 512

# per-cycle combined terms
S_BITS = 31
U_BITS = 33
V_BITS = 36

# accumulator registers
A_BITS = 40
B_BITS = 48
D_BITS = 57
UA_BITS = 42
UB_BITS = 50
VA_BITS = 45
COUNT_BITS = 10

# weighted sums
P0_BITS = 40
P1_BITS = 51
Q2_BITS = 63

# Newton step
TIME_SHIFT = 12
WORK_BITS = 40
H_BITS = 20
G_BITS = 24
NORM_STEPS = 20
MUL_BITS = 24
DET_BITS = 40
NUM_BITS = 45
DIV_ALIGN = 7
REM_BITS = 48
EPS_STEPS = 39
DRIFT_STEPS = 23
DRIFT_PRESHIFT = 4
FRACTION_BITS = 32

# outputs
EPS_BITS = 40
DRIFT_BITS = 24
VALUE_BITS = 36
VALUE_LIMIT = 7 * 2 ** 31 - 1
FRAMES_BITS = 16

# ck_d4 periods from the solve_start period to the solve_done period
SNAP_CYCLES = 1
MUL_CYCLES = 4
DIVE_CYCLES = 2 + EPS_STEPS
DIVD_CYCLES = 2 + DRIFT_STEPS
CONV_CYCLES = 2
FINAL_CYCLES = 1
SOLVE_CYCLES = (1 + SNAP_CYCLES + NORM_STEPS + MUL_CYCLES + DIVE_CYCLES
                + DIVD_CYCLES + CONV_CYCLES + FINAL_CYCLES)
SINGULAR_CYCLES = SOLVE_CYCLES - DIVE_CYCLES - DIVD_CYCLES


class WidthError(ValueError):
    pass


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def checked(value, bits, name):
    if not fits(value, bits):
        raise WidthError(f"{name} = {value} does not fit {bits} bits")
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high), not (low <= value <= high)


def combine(valid, eg_sum, eg_last, q_sum, q_last):
    """Fold one ck_d2 cycle of the four lanes into the cascade inputs.

    Returns (pair_valid, s_eg, u_eg, s_q, u_q, v_q).  Unless all four lanes
    are valid, every input is zero.
    """
    pair_valid = all(valid)
    s = [0] * LANES
    w = [0] * LANES
    sq = [0] * LANES
    wq = [0] * LANES
    if pair_valid:
        for lane in range(LANES):
            s[lane] = checked(eg_sum[lane], SUM_BITS, "eg_sum")
            w[lane] = checked(eg_last[lane], TERM_BITS, "eg_last")
            sq[lane] = checked(q_sum[lane], SUM_BITS, "q_sum")
            wq[lane] = checked(q_last[lane], TERM_BITS, "q_last")
    s_eg = sum(s)
    u_eg = s[1] + 2 * s[2] + 3 * s[3] + 4 * sum(w)
    s_q = sum(sq)
    u_q = sq[1] + 2 * sq[2] + 3 * sq[3] + 4 * sum(wq)
    v_q = (sq[1] + 4 * sq[2] + 9 * sq[3]
           + 16 * wq[0] + 24 * wq[1] + 32 * wq[2] + 40 * wq[3])
    return (pair_valid,
            checked(s_eg, S_BITS, "s_eg"),
            checked(u_eg, U_BITS, "u_eg"),
            checked(s_q, S_BITS, "s_q"),
            checked(u_q, U_BITS, "u_q"),
            checked(v_q, V_BITS, "v_q"))


class Accumulators:
    """Cascaded accumulators on ck_d2.

    Each register adds the previous value of the one before it, so after J
    steps with inputs x(0..J-1) the registers hold sum x, sum r x and
    sum r^2 x with r = J - 1 - j.  Every window cycle steps, and one whose
    pair is not valid in all four lanes steps with zero inputs, so j stays
    the window cycle of every term.
    """

    def __init__(self):
        self.clear()

    def clear(self):
        self.count = 0
        self.eg_a = 0
        self.eg_b = 0
        self.eg_ua = 0
        self.q_a = 0
        self.q_b = 0
        self.q_d = 0
        self.q_ua = 0
        self.q_ub = 0
        self.q_va = 0

    def step(self, valid, eg_sum, eg_last, q_sum, q_last, window=None):
        """One ck_d2 cycle; window defaults to the pair being valid."""
        pair_valid, s_eg, u_eg, s_q, u_q, v_q = combine(valid, eg_sum,
                                                        eg_last, q_sum,
                                                        q_last)
        if window is None:
            window = pair_valid
        if not window or self.count >= WINDOW_CYCLES:
            return False
        old = (self.eg_a, self.q_a, self.q_b, self.q_ua)
        self.eg_b = checked(self.eg_b + old[0], B_BITS, "eg_b")
        self.eg_a = checked(self.eg_a + s_eg, A_BITS, "eg_a")
        self.eg_ua = checked(self.eg_ua + u_eg, UA_BITS, "eg_ua")
        self.q_d = checked(self.q_d + 2 * old[2] + old[1], D_BITS, "q_d")
        self.q_b = checked(self.q_b + old[1], B_BITS, "q_b")
        self.q_a = checked(self.q_a + s_q, A_BITS, "q_a")
        self.q_ub = checked(self.q_ub + old[3], UB_BITS, "q_ub")
        self.q_ua = checked(self.q_ua + u_q, UA_BITS, "q_ua")
        self.q_va = checked(self.q_va + v_q, VA_BITS, "q_va")
        self.count += 1
        return True

    def sums(self):
        """Weighted sums over k = 8 (J - 1) - n, the reversed time index."""
        return Sums(
            count=self.count,
            p0=checked(self.eg_a, P0_BITS, "p0"),
            p1=checked(8 * self.eg_b - self.eg_ua, P1_BITS, "p1"),
            q0=checked(self.q_a, P0_BITS, "q0"),
            q1=checked(8 * self.q_b - self.q_ua, P1_BITS, "q1"),
            q2=checked(64 * self.q_d - 16 * self.q_ub + self.q_va,
                       Q2_BITS, "q2"))


@dataclass
class Sums:
    count: int
    p0: int
    p1: int
    q0: int
    q1: int
    q2: int


@dataclass
class Result:
    est_eps: int
    est_drift: int
    load_value: int
    load_drift: int
    flag_singular: bool
    flag_clamped: bool
    saturated: bool
    cycles: int
    shift: int
    det: int
    num_eps: int
    num_drift: int
    quotient_eps: int
    quotient_drift: int


def accumulate(cycles):
    """Run a list of ck_d2 cycles (valid, eg_sum, eg_last, q_sum, q_last).

    A cycle may carry a sixth element, window, for a window cycle whose
    pair is not valid.
    """
    acc = Accumulators()
    for cycle in cycles:
        acc.step(*cycle)
    return acc


def divide(numerator, divisor, steps):
    """Restoring division of |numerator| * 2^(steps - 7) by divisor.

    Returns (magnitude, overflow); an overflow gives the largest magnitude.
    """
    remainder = abs(numerator)
    aligned = divisor << DIV_ALIGN
    if remainder - aligned >= 0:
        return (1 << steps) - 1, True
    quotient = 0
    for _ in range(steps):
        trial = 2 * remainder - aligned
        if trial >= 0:
            remainder = trial
            quotient = 2 * quotient + 1
        else:
            remainder = 2 * remainder
            quotient = 2 * quotient
    return quotient, False


def track(est_eps, est_drift, saturated, load_frames, drift_now):
    """Load value and drift for a load N frames after the window start."""
    if not 0 <= load_frames < (1 << FRAMES_BITS):
        raise WidthError("load_frames out of range")
    checked(drift_now, DRIFT_BITS, "drift_now")
    value = est_eps + 4 * load_frames * est_drift
    clamped = abs(value) > VALUE_LIMIT
    value = max(-VALUE_LIMIT, min(VALUE_LIMIT, value))
    load_drift, drift_saturated = saturate(drift_now + est_drift, DRIFT_BITS)
    flag = saturated or clamped or drift_saturated
    return value, load_drift, flag


def solve(sums, load_frames=0, drift_now=0):
    """Newton step from the weighted sums, as the ck_d4 datapath does it."""

    # time-normalized snapshot
    g0 = checked(sums.p0, WORK_BITS, "g0")
    g1 = checked(sums.p1 >> TIME_SHIFT, WORK_BITS, "g1")
    h0 = checked(sums.q0, WORK_BITS, "h0")
    h1 = checked(sums.q1 >> TIME_SHIFT, WORK_BITS, "h1")
    h2 = checked(sums.q2 >> (2 * TIME_SHIFT), WORK_BITS, "h2")

    # common right shift until the operands fit the multiplier
    shift = 0
    for _ in range(NORM_STEPS):
        small = (fits(h0, H_BITS) and fits(h1, H_BITS) and fits(h2, H_BITS)
                 and fits(g0, G_BITS) and fits(g1, G_BITS))
        if not small:
            h0 >>= 1
            h1 >>= 1
            h2 >>= 1
            g0 >>= 1
            g1 >>= 1
            shift += 1

    # determinant and adjugate products
    det = checked(h0 * h2 - h1 * h1, DET_BITS, "det")
    num_eps = checked(h1 * g1 - h2 * g0, NUM_BITS, "num_eps")
    num_drift = checked(h1 * g0 - h0 * g1, NUM_BITS, "num_drift")
    singular = det <= 0 or h0 <= 0

    # divisions
    saturated = False
    if singular:
        quotient_eps = 0
        quotient_drift = 0
    else:
        magnitude, overflow = divide(num_eps, det, EPS_STEPS)
        quotient_eps = -magnitude if num_eps < 0 else magnitude
        saturated |= overflow
        magnitude, overflow = divide(num_drift << DRIFT_PRESHIFT, det,
                                     DRIFT_STEPS)
        quotient_drift = -magnitude if num_drift < 0 else magnitude
        saturated |= overflow

    # back to forward time and the window's first sample
    product = 8 * (sums.count - 1) * quotient_drift
    est_eps, eps_saturated = saturate(quotient_eps + product, EPS_BITS)
    saturated |= eps_saturated
    est_drift = -quotient_drift

    load_value, load_drift, flag_clamped = track(est_eps, est_drift,
                                                 saturated, load_frames,
                                                 drift_now)
    return Result(est_eps=est_eps, est_drift=est_drift,
                  load_value=load_value, load_drift=load_drift,
                  flag_singular=singular, flag_clamped=flag_clamped,
                  saturated=saturated,
                  cycles=SINGULAR_CYCLES if singular else SOLVE_CYCLES,
                  shift=shift, det=det, num_eps=num_eps,
                  num_drift=num_drift, quotient_eps=quotient_eps,
                  quotient_drift=quotient_drift)


def stream_from_terms(eg, q, valid_cycles=WINDOW_CYCLES, frame_valid=None):
    """Pack per-sample terms (index n = 8j + 4c + lane) into lane words.

    frame_valid marks the window's frames (n // 4).  A cycle with an invalid
    frame in its pair is still a window cycle, with every lane invalid.
    """
    cycles = []
    for j in range(valid_cycles):
        eg_sum = []
        eg_last = []
        q_sum = []
        q_last = []
        for lane in range(LANES):
            early = 8 * j + lane
            late = early + 4
            eg_sum.append(int(eg[early]) + int(eg[late]))
            eg_last.append(int(eg[late]))
            q_sum.append(int(q[early]) + int(q[late]))
            q_last.append(int(q[late]))
        if frame_valid is None:
            cycles.append(([True] * LANES, eg_sum, eg_last, q_sum, q_last))
        else:
            pair_valid = bool(frame_valid[2 * j] and frame_valid[2 * j + 1])
            cycles.append(([pair_valid] * LANES, eg_sum, eg_last, q_sum,
                           q_last, True))
    return cycles


def quantize_terms(e, g, h, shift):
    """Round e*g and g*g + e*h by 2^shift to saturated 28-bit terms.

    A stand-in for the lane's own rounding, used to build test streams.
    """
    scale = 2.0 ** -shift
    limit = 2 ** (TERM_BITS - 1)
    eg = np.floor(e * g * scale + 0.5)
    q = np.floor((g * g + e * h) * scale + 0.5)
    eg = np.clip(eg, -limit, limit - 1).astype(np.int64)
    q = np.clip(q, -limit, limit - 1).astype(np.int64)
    return eg, q


def newton_float(eg, q):
    """Float Newton step over n = 0..len-1: (d_eps, d_drift) in samples."""
    n = np.arange(len(eg), dtype=np.float64)
    eg = np.asarray(eg, dtype=np.float64)
    q = np.asarray(q, dtype=np.float64)
    gradient = np.array([eg.sum(), (n * eg).sum()])
    hessian = np.array([[q.sum(), (n * q).sum()],
                        [(n * q).sum(), (n * n * q).sum()]])
    step = -np.linalg.solve(hessian, gradient)
    return float(step[0]), float(step[1])


def width_bounds():
    """Largest magnitudes reachable from the lane port ranges."""
    term = 2 ** (TERM_BITS - 1)
    pair = 2 ** (SUM_BITS - 1)
    r = np.arange(WINDOW_CYCLES, dtype=object)
    s_max = LANES * pair
    u_max = (1 + 2 + 3) * pair + 4 * LANES * term
    v_max = (1 + 4 + 9) * pair + (16 + 24 + 32 + 40) * term
    p1 = 0
    q2 = 0
    for rr in range(WINDOW_CYCLES):
        for lane in range(LANES):
            k = 8 * rr - lane
            p1 += abs(k) * pair + 4 * term
            q2 += k * k * pair + abs(16 + 8 * lane - 64 * rr) * term
    return {
        "s": s_max,
        "u": u_max,
        "v": v_max,
        "a": s_max * WINDOW_CYCLES,
        "b": s_max * int(sum(r)),
        "d": s_max * int(sum(r * r)),
        "ua": u_max * WINDOW_CYCLES,
        "ub": u_max * int(sum(r)),
        "va": v_max * WINDOW_CYCLES,
        "p1": p1,
        "q2": q2,
    }
