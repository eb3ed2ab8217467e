"""Least-squares design of the lane coefficients and their profile words.

The postdistorter is solved in closed form on a feature matrix of linear,
bias-modulus and bias-ReLU terms with biases spread uniformly over the input
range, as in the reference thesis on low-complexity linearization and SFO
compensation, Section 3.2.  The Farrow subfilters are a least-squares fit
over a frequency and delay grid, as in Section 2.8 of the same thesis.
"""

import numpy as np

from model import lane

COEF_FRACTION = 14
COEF_BITS = 16
RAW_BITS = 12
RAW_FULL_SCALE = 2048

# converter distortion used for the design (relative to full scale)
SECOND_ORDER = 0.004
THIRD_ORDER = -0.008
MEMORY_TERM = 0.003
LINEAR_ECHO = 0.02


def quantize(values, fraction=COEF_FRACTION, bits=COEF_BITS):
    """Round to the coefficient grid and clamp to the word."""
    scaled = np.rint(np.asarray(values, dtype=float) * (1 << fraction)).astype(np.int64)
    top = (1 << (bits - 1)) - 1
    return np.clip(scaled, -top - 1, top)


def uniform_biases(count, offset=0.0):
    """Biases spread uniformly over the raw input range."""
    step = 2 * RAW_FULL_SCALE / count
    biases = -RAW_FULL_SCALE + step * (np.arange(count) + 0.5) + offset
    return np.clip(np.rint(biases), -RAW_FULL_SCALE, RAW_FULL_SCALE - 1).astype(np.int64)


def converter(x):
    """Raw samples of a converter with memoryless and memory distortion.

    x is the ideal input in raw LSB.  The output has a linear echo of the
    previous sample, second and third order terms, and a product of the
    previous sample with the present one's magnitude.
    """
    u = np.asarray(x, dtype=float) / RAW_FULL_SCALE
    previous = np.concatenate(([0.0], u[:-1]))
    v = (u + LINEAR_ECHO * previous + SECOND_ORDER * u ** 2 + THIRD_ORDER * u ** 3
         + MEMORY_TERM * previous * np.abs(u))
    raw = np.rint(v * RAW_FULL_SCALE)
    return np.clip(raw, -RAW_FULL_SCALE, RAW_FULL_SCALE - 1).astype(np.int64)


def training_signal(count, seed=1):
    """Band-limited multitone test input, in raw LSB."""
    rng = np.random.default_rng(seed)
    n = np.arange(count)
    tones = rng.uniform(0.01, 0.22, 7)
    phases = rng.uniform(0, 2 * np.pi, 7)
    x = sum(np.cos(2 * np.pi * f * n + p) for f, p in zip(tones, phases))
    return 1700.0 * x / np.max(np.abs(x))


def feature_matrix(v, modulus_bias, relu_bias):
    """Postdistorter features of raw samples v, one row per sample."""
    v = np.asarray(v, dtype=float)
    delayed = [np.concatenate((np.zeros(k), v[:len(v) - k])) for k in range(5)]
    columns = list(delayed)
    for bias in modulus_bias:
        for j in range(2):
            columns.append(np.abs(delayed[j] + bias))
    for bias in relu_bias:
        for j in range(2):
            columns.append(np.maximum(delayed[j] + bias, 0.0))
    return np.column_stack(columns)


def design_postdistorter(count=1 << 15, ridge=1e-6, seed=1):
    """Least-squares postdistorter for the converter model above.

    Returns the integer taps, ordered as the profile's fields 0 to 20, and
    the modulus and ReLU biases.
    """
    x = training_signal(count, seed)
    v = converter(x)
    modulus_bias = uniform_biases(4)
    relu_bias = uniform_biases(4, offset=RAW_FULL_SCALE / 4)
    phi = feature_matrix(v, modulus_bias, relu_bias)[8:]
    target = x[8:]
    scale = np.sqrt(np.mean(phi ** 2, axis=0))
    normalized = phi / scale
    gram = normalized.T @ normalized + ridge * len(target) * np.eye(phi.shape[1])
    theta = np.linalg.solve(gram, normalized.T @ target) / scale
    taps = quantize(theta)
    return {"taps": taps, "modulus_bias": modulus_bias, "relu_bias": relu_bias}


def design_farrow(farrow_taps=lane.FARROW_TAPS, band=0.5, grid=64):
    """Least-squares Farrow subfilters c(k, t) for mu in [0, 1).

    The interpolated sample lies mu after window tap (farrow_taps - 1) // 2,
    so the ideal response is exp(-j w (center + mu)) for w up to band * pi.
    """
    center = lane.center(farrow_taps)
    omega = np.linspace(0.0, band * np.pi, grid)
    mu = np.linspace(0.0, 1.0, grid, endpoint=False)
    w, d = np.meshgrid(omega, mu, indexing="ij")
    w = w.ravel()
    d = d.ravel()
    columns = []
    for k in range(4):
        for t in range(farrow_taps):
            columns.append(d ** k * np.exp(-1j * w * t))
    a = np.column_stack(columns)
    b = np.exp(-1j * w * (center + d))
    a_real = np.vstack((a.real, a.imag))
    b_real = np.concatenate((b.real, b.imag))
    theta, *_ = np.linalg.lstsq(a_real, b_real, rcond=None)
    return quantize(theta.reshape(4, farrow_taps))


def field(value):
    return int(value) & 0xFFFF


def profile_words(postdistorter, farrow, delay=0.0, drift=0.0, load_delay=False):
    """Five 256-bit profile words.

    delay is the initial F in samples (0 <= delay < 4) and drift in samples
    per sample; both go into word 4, which stays in the top.
    """
    fields = [0] * lane.FIELDS
    for k, tap in enumerate(postdistorter["taps"]):
        fields[k] = field(tap)
    for i in range(4):
        fields[lane.MODULUS_BIAS + i] = field(postdistorter["modulus_bias"][i])
        fields[lane.RELU_BIAS + i] = field(postdistorter["relu_bias"][i])
    farrow = np.asarray(farrow)
    for k in range(4):
        for t in range(farrow.shape[1]):
            fields[lane.FARROW + 6 * k + t] = field(farrow[k, t])
    words = []
    for w in range(4):
        word = 0
        for index in range(16):
            word |= fields[16 * w + index] << (16 * index)
        words.append(word)
    start = int(round(delay * (1 << lane.FRACTION_BITS))) & ((1 << lane.DELAY_BITS) - 1)
    step = int(round(drift * (1 << lane.FRACTION_BITS))) & ((1 << lane.DRIFT_BITS) - 1)
    words.append(start | (step << 64) | (int(load_delay) << 255))
    return words


def write_profile_hex(path, words, generator="model/coefficients.py"):
    """Write profile words as 64-digit hex lines, word 0 first."""
    with open(path, "w", encoding="ascii") as out:
        out.write("// generated by %s\n" % generator)
        for word in words:
            out.write("%064x\n" % word)
