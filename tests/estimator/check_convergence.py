#!/usr/bin/env python3
"""Closed-loop convergence of the estimator.

The lane datapath here is a floating-point stand-in, not the lane model; the
estimator is the bit-accurate model.
"""

import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import estimator  # noqa: E402

FRAMES = 1024
SAMPLES = 4 * FRAMES
OFFSET = 0.3
PPM = 300e-6


class Training:
    """Sum of tones: the reference and the received signal in closed form."""

    def __init__(self, seed, tones, top):
        rng = np.random.default_rng(seed)
        self.freq = rng.uniform(0.01, top, tones) * 2 * np.pi
        self.phase = rng.uniform(0, 2 * np.pi, tones)
        self.amp = np.full(tones, 0.7 * 2 ** 15 / tones)

    def value(self, t, order=0):
        arg = np.outer(t, self.freq) + self.phase
        scale = self.amp * self.freq ** order
        waves = [np.sin, np.cos, lambda x: -np.sin(x)]
        return (waves[order](arg) * scale).sum(axis=1)


def true_delay(n):
    return (OFFSET + PPM * n) / (1 + PPM)


def window_terms(signal, start, eps, drift, shift):
    """Terms of one window, n counted from its first sample."""

    # interpolate ideally, round the samples, round the products to 28 bits
    n_abs = start + np.arange(SAMPLES, dtype=np.float64)
    tau = eps + drift * (n_abs - start)
    where = n_abs + OFFSET + PPM * n_abs - tau * (1 + PPM)
    y = np.round(signal.value(where))
    reference = np.round(signal.value(n_abs))
    e = y - reference
    g = -(1 + PPM) * signal.value(where, 1)
    h = (1 + PPM) ** 2 * signal.value(where, 2)
    return estimator.quantize_terms(e, g, h, shift)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", default="1,2,3,4,5")
    parser.add_argument("--tones", type=int, default=12)
    parser.add_argument("--top", type=float, default=0.05,
                        help="highest tone, cycles per sample")
    parser.add_argument("--shift", type=int, default=3)
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--load-frames", type=int, default=1360)
    parser.add_argument("--limit", type=float, default=0.01)
    parser.add_argument("--gaps", default="",
                        help="LENGTH,PERIOD: invalid frames in every window")
    args = parser.parse_args()
    failures = 0
    for seed in [int(text) for text in args.seeds.split(",")]:
        errors = closed_loop(Training(seed, args.tones, args.top), args)
        if errors is None or len(errors) < 2 or errors[1] >= args.limit:
            failures += 1
            print(f"seed {seed}: FAIL, timing error after the second round "
                  f"is not below {args.limit}")
        else:
            print(f"seed {seed}: timing error after the second round "
                  f"{errors[1]:.6f} < {args.limit}")
    if failures:
        print(f"FAIL: {failures} signals did not converge")
        return 1
    print("PASS")
    return 0


def window_valid(start, gaps):
    """Valid frames of a window, invalid LENGTH in every PERIOD frames."""
    frames = start // 4 + np.arange(FRAMES)
    if not gaps:
        return None
    length, period = (int(text) for text in gaps.split(","))
    return frames % period >= length


def closed_loop(signal, args):
    lsb = 2.0 ** -estimator.FRACTION_BITS

    # delay law: tau(n) = anchor_value + drift * (n - anchor), 2^-32 units
    anchor = 0
    anchor_value = 0
    drift = 0
    start = 0
    errors = []
    print(f"offset {OFFSET} samples, drift {PPM * 1e6:.0f} ppm, "
          f"{args.tones} tones up to {args.top} cycles/sample")
    for round_index in range(1, args.rounds + 1):
        eps = (anchor_value + drift * (start - anchor)) * lsb
        eg, q = window_terms(signal, start, eps, drift * lsb, args.shift)

        # drop the terms of pairs that hold an invalid frame
        frame_valid = window_valid(start, args.gaps)
        if frame_valid is not None:
            pair_valid = np.repeat(frame_valid[0::2] & frame_valid[1::2], 8)
            eg = np.where(pair_valid, eg, 0)
            q = np.where(pair_valid, q, 0)
        cycles = estimator.stream_from_terms(eg, q, frame_valid=frame_valid)
        sums = estimator.accumulate(cycles).sums()
        result = estimator.solve(sums, args.load_frames, drift)
        float_eps, float_drift = estimator.newton_float(eg, q)
        if result.flag_singular:
            print(f"  round {round_index}: singular Hessian")
            return None

        # apply the load at frame N of the window
        load_at = start + 4 * args.load_frames
        anchor_value = (anchor_value + drift * (load_at - anchor)
                        + result.load_value)
        anchor = load_at
        drift = result.load_drift
        start = load_at + 4 * 64

        # timing error over the next window
        n_abs = start + np.arange(SAMPLES, dtype=np.float64)
        tau = (anchor_value + drift * (n_abs - anchor)) * lsb
        error = float(np.max(np.abs(tau - true_delay(n_abs))))
        errors.append(error)
        print(f"  round {round_index}: d_eps {result.est_eps * lsb:+.6f} "
              f"(float {float_eps:+.6f}), d_drift "
              f"{result.est_drift * lsb * 1e6:+.4f} ppm "
              f"(float {float_drift * 1e6:+.4f}), shift {result.shift}, "
              f"clamped {int(result.flag_clamped)}, "
              f"timing error {error:.6f} samples")
    return errors


if __name__ == "__main__":
    sys.exit(main())
