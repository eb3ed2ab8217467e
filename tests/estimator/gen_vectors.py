#!/usr/bin/env python3
"""Write the estimator testbench's command file from the model."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, HERE)
import estimator  # noqa: E402
from check_convergence import Training, window_terms  # noqa: E402

LANES = estimator.LANES


def to_hex(value, bits):
    return format(value & ((1 << bits) - 1), "x")


def pack(values, bits):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * lane)
    return word


class Writer:
    def __init__(self):
        self.lines = []
        self.acc = estimator.Accumulators()
        self.result = None
        self.solves = 0
        self.tracks = 0

    def comment(self, text):
        self.lines.append(f"# {text}")

    def reset(self):
        self.lines.append("R")
        self.acc.clear()
        self.result = estimator.Result(0, 0, 0, 0, False, False, False, 0,
                                       0, 0, 0, 0, 0, 0)
        self.lines.append("Z")

    def clear(self):
        self.lines.append("C")
        self.acc.clear()

    def cycle(self, valid, eg_sum, eg_last, q_sum, q_last, window=None):
        # mark the valid pairs as window cycles and the idle ones as outside it
        if window is None:
            window = all(valid)
        bits = sum(1 << lane for lane in range(LANES) if valid[lane])
        self.lines.append(" ".join([
            "E", str(int(window)), to_hex(bits, 4),
            to_hex(pack(eg_sum, 29), 116), to_hex(pack(eg_last, 28), 112),
            to_hex(pack(q_sum, 29), 116), to_hex(pack(q_last, 28), 112)]))
        self.acc.step(valid, eg_sum, eg_last, q_sum, q_last, window)

    def idle(self, count=1):
        for _ in range(count):
            self.cycle([False] * LANES, [0] * LANES, [0] * LANES,
                       [0] * LANES, [0] * LANES)

    def stream(self, cycles, rng=None, gap=0.0):
        for cycle in cycles:
            if rng is not None and rng.random() < gap:
                self.idle(int(rng.integers(1, 4)))
            self.cycle(*cycle)
        # the sums settle two ck_d2 cycles after the last term
        self.idle(2)

    def solve(self, load_frames, drift_now):
        sums = self.acc.sums()
        result = estimator.solve(sums, load_frames, drift_now)
        self.result = result
        self.solves += 1
        self.lines.append(" ".join([
            "W", to_hex(sums.count, 10), to_hex(sums.p0, 40),
            to_hex(sums.p1, 51), to_hex(sums.q0, 40), to_hex(sums.q1, 51),
            to_hex(sums.q2, 63)]))
        self.lines.append(" ".join([
            "S", to_hex(load_frames, 16), to_hex(drift_now, 24),
            to_hex(result.est_eps, 40), to_hex(result.est_drift, 24),
            to_hex(result.load_value, 36), to_hex(result.load_drift, 24),
            str(int(result.flag_singular)), str(int(result.flag_clamped)),
            str(result.cycles)]))
        return result

    def track(self, load_frames, drift_now):
        r = self.result
        value, drift, clamped = estimator.track(r.est_eps, r.est_drift,
                                                r.saturated, load_frames,
                                                drift_now)
        self.tracks += 1
        self.lines.append(" ".join([
            "T", to_hex(load_frames, 16), to_hex(drift_now, 24),
            to_hex(value, 36), to_hex(drift, 24), str(int(clamped))]))

    def abort(self, after):
        self.lines.append(f"A {after}")
        self.acc.clear()
        self.result = estimator.Result(0, 0, 0, 0, False, False, False, 0,
                                       0, 0, 0, 0, 0, 0)


def random_cycles(rng, count, eg_range, q_low, q_high):
    cycles = []
    for _ in range(count):
        eg = rng.integers(-eg_range, eg_range, size=(LANES, 2))
        q = rng.integers(q_low, q_high, size=(LANES, 2))
        cycles.append(([True] * LANES,
                       [int(eg[lane, 0] + eg[lane, 1]) for lane in range(LANES)],
                       [int(eg[lane, 1]) for lane in range(LANES)],
                       [int(q[lane, 0] + q[lane, 1]) for lane in range(LANES)],
                       [int(q[lane, 1]) for lane in range(LANES)]))
    return cycles


def constant_cycles(count, eg_term, q_term):
    eg_sum = [2 * eg_term] * LANES
    q_sum = [2 * q_term] * LANES
    return [([True] * LANES, eg_sum, [eg_term] * LANES, q_sum,
             [q_term] * LANES)] * count


def port_extreme_cycles(count, s, w):
    return [([True] * LANES, [s] * LANES, [w] * LANES, [s] * LANES,
             [w] * LANES)] * count


def signal_cycles(seed, eps, drift, shift):
    signal = Training(seed, 12, 0.05)
    eg, q = window_terms(signal, 0, eps, drift, shift)
    return estimator.stream_from_terms(eg, q)


def track_sweep(writer, rng, count):
    for _ in range(count):
        writer.track(int(rng.integers(0, 1 << 16)),
                     int(rng.integers(-(1 << 23), 1 << 23)))


def build(seed):
    rng = np.random.default_rng(seed)
    w = Writer()
    top = 1 << 27

    w.comment("synthetic training signal, first and second round")
    w.reset()
    w.clear()
    w.stream(signal_cycles(1, 0.0, 0.0, 3))
    r = w.solve(1360, 0)
    w.track(1361, 0)
    w.track(1400, 0)
    w.track(0, 0)
    w.track(65535, 0)
    w.track(1360, (1 << 23) - 1)
    w.track(1360, -(1 << 23))
    lsb = 2.0 ** -32
    eps2 = r.est_eps * lsb + 4 * 1400 * r.est_drift * lsb
    w.clear()
    w.stream(signal_cycles(1, eps2, r.est_drift * lsb, 3), rng, 0.05)
    w.solve(1360, r.load_drift)
    track_sweep(w, rng, 4)

    w.comment("random terms with a positive Hessian")
    for case in range(4):
        w.clear()
        w.stream(random_cycles(rng, 512, 1 << 20, 1 << 25, top), rng, 0.1)
        w.solve(int(rng.integers(0, 1 << 16)),
                int(rng.integers(-(1 << 22), 1 << 22)))
        track_sweep(w, rng, 3)

    w.comment("random full-range terms")
    for case in range(4):
        w.clear()
        w.stream(random_cycles(rng, 512, top, -top, top))
        w.solve(int(rng.integers(0, 1 << 16)),
                int(rng.integers(-(1 << 23), 1 << 23)))
        track_sweep(w, rng, 2)

    w.comment("negative curvature: positive determinant, negative Q0")
    w.clear()
    w.stream(random_cycles(rng, 512, 1 << 20, -top, -(1 << 25)))
    r = w.solve(10, 0)
    assert r.flag_singular and r.det > 0

    w.comment("large gradient: quotient overflow and clamp")
    w.clear()
    w.stream(random_cycles(rng, 512, top, 1 << 10, 1 << 12))
    w.solve(100, 0)
    track_sweep(w, rng, 2)

    w.comment("port extremes")
    for s, term in ((-(1 << 28), -(1 << 27)), ((1 << 28) - 1, (1 << 27) - 1),
                    ((1 << 28) - 1, -(1 << 27)), (-(1 << 28), (1 << 27) - 1)):
        w.clear()
        w.stream(port_extreme_cycles(512, s, term))
        w.solve(65535, (1 << 23) - 1)

    w.comment("constant terms, zero terms and an empty window")
    w.clear()
    w.stream(constant_cycles(512, 1000, top - 1))
    w.solve(5, 0)
    w.clear()
    w.stream(constant_cycles(512, 0, 0))
    w.solve(5, 12345)
    w.track(7, -(1 << 23))
    w.clear()
    w.solve(0, 0)

    w.comment("short window, long window and a clear inside the stream")
    w.clear()
    w.stream(random_cycles(rng, 300, 1 << 22, 1 << 25, top), rng, 0.2)
    w.solve(2000, -300000)
    w.clear()
    w.stream(random_cycles(rng, 600, 1 << 22, 1 << 25, top))
    w.solve(2000, 300000)
    w.clear()
    w.stream(random_cycles(rng, 100, 1 << 22, 1 << 25, top))
    w.clear()
    w.stream(random_cycles(rng, 512, 1 << 22, 1 << 25, top))
    w.solve(1234, 0)
    w.solve(4321, 1)

    w.comment("reset in the middle of a solve, then a first access")
    w.abort(40)
    w.lines.append("Z")
    w.clear()
    w.stream(signal_cycles(2, 0.1, 1e-4, 3))
    w.solve(1360, 0)
    w.track(1364, 0)

    # Window cycles whose pair is invalid carry words that must not be
    # added, while the cycle still moves the time index.
    w.comment("window cycles without a valid pair, at both ends and inside")
    gaps = np.random.default_rng(seed + 1000)
    for case in range(3):
        w.clear()
        for index, cycle in enumerate(random_cycles(gaps, 512, 1 << 22,
                                                    1 << 25, top)):
            valid, eg_sum, eg_last, q_sum, q_last = cycle
            if index < 3 or index > 508 or gaps.random() < 0.1:
                valid = [False] * LANES
            w.cycle(valid, eg_sum, eg_last, q_sum, q_last, window=True)
        w.idle(2)
        w.solve(int(gaps.integers(0, 1 << 16)),
                int(gaps.integers(-(1 << 22), 1 << 22)))
    return w


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of the first expected load value")
    args = parser.parse_args()
    w = build(args.seed)
    lines = w.lines
    if args.corrupt:
        for index, line in enumerate(lines):
            if line.startswith("S "):
                fields = line.split()
                fields[5] = to_hex(int(fields[5], 16) ^ 1, 36)
                lines[index] = " ".join(fields)
                break
    with open(args.output, "w") as handle:
        handle.write("# generated by tests/estimator/gen_vectors.py\n")
        handle.write("\n".join(lines) + "\nQ\n")
    print(f"wrote {args.output}: {w.solves} solves, {w.tracks} load checks")


if __name__ == "__main__":
    main()
