"""Bit-accurate model of the lane partition.

The model follows the lane cycle by cycle at its ports: the ck_d4 capture,
the coefficient banks, the delay accumulator with its skip, hold and load
rules, and the valid, status and estimator pipelines.  The datapath is
computed frame by frame from the state that each pipeline stage sees.
"""

FARROW_TAPS = 4
LANES = 4

# pipeline positions, in ck_adc cycles after the frame is at frame_data
BIAS_STAGE = 1
TAP_STAGE = 2
HIST_STAGE = 6
ACCUMULATE = 9
FARROW_STAGE = 10
OUTPUT = 19
TERM_STAGE = 22
FARROW_APPLY = 9

# formats
DELAY_BITS = 36
FRACTION_BITS = 32
FOUR = 4 << FRACTION_BITS
DRIFT_BITS = 24
SAMPLE_BITS = 16
SUBFILTER_BITS = 18
TERM_BITS = 28
TERM_SHIFT = 10
SUM_BITS = 29

# profile field numbers (16 * word + index, words 0 to 3)
LINEAR = 0
MODULUS = 5
RELU = 13
MODULUS_BIAS = 21
RELU_BIAS = 25
FARROW = 32
FIELDS = 64
SLICES = 16


def wrap(value, bits):
    """Two's complement value of the low bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    """Add half an output LSB and shift right arithmetically."""
    return (value + (1 << (shift - 1))) >> shift


def center(farrow_taps):
    """Window tap that sits at the integer part of the delay."""
    return (farrow_taps - 1) // 2


def field_width(field, farrow_taps=FARROW_TAPS):
    """Bits that the lane stores of a profile field; 0 if it is ignored."""
    if field < MODULUS_BIAS:
        return 16
    if field < FARROW:
        return 12 if field < RELU_BIAS + 4 else 0
    index = field - FARROW
    if index < 24 and index % 6 < farrow_taps:
        return 16
    return 0


def stored_field(field, raw, farrow_taps=FARROW_TAPS):
    width = field_width(field, farrow_taps)
    return wrap(raw, width) if width else 0


def fields_from_words(words):
    """64 raw 16-bit fields from profile words 0 to 3."""
    fields = []
    for word in words[:4]:
        for index in range(16):
            fields.append((word >> (16 * index)) & 0xFFFF)
    return fields


def slice_of_words(words, slice_index):
    """The 64-bit coefficient slice as sent on coef_data."""
    word = words[slice_index // 4]
    return (word >> (64 * (slice_index % 4))) & ((1 << 64) - 1)


def bank_from_words(words, farrow_taps=FARROW_TAPS):
    """Active bank contents after a profile is written and applied."""
    raw = fields_from_words(words)
    return [stored_field(f, raw[f], farrow_taps) for f in range(FIELDS)]


# ---------------------------------------------------------------- datapath

def postdistort(raw, bias_bank, tap_bank):
    """Linearized sample from raw = [x(n), x(n-1), ..., x(n-4)].

    The biases come from the bank the features saw and the taps from the bank
    the products saw; they differ only in the frame of an apply.
    """
    total = 0
    for k in range(5):
        total += tap_bank[LINEAR + k] * raw[k]
    for i in range(4):
        modulus_bias = bias_bank[MODULUS_BIAS + i]
        relu_bias = bias_bank[RELU_BIAS + i]
        for j in range(2):
            total += tap_bank[MODULUS + 2 * i + j] * abs(raw[j] + modulus_bias)
            total += tap_bank[RELU + 2 * i + j] * max(raw[j] + relu_bias, 0)
    return saturate(round_shift(total, 10), SAMPLE_BITS)


def subfilters(taps, bank, farrow_taps=FARROW_TAPS):
    """Farrow subfilter outputs u0 to u3, 18-bit with the sample LSB."""
    outputs = []
    for k in range(4):
        total = 0
        for t in range(farrow_taps):
            total += bank[FARROW + 6 * k + t] * taps[t]
        outputs.append(saturate(round_shift(total, 14), SUBFILTER_BITS))
    return outputs


def horner(u, mu):
    """Corrected sample, saturation flag, slope g and curvature h."""
    p3 = u[3] * mu
    v2 = (u[2] * 65536 + p3 + 32768) >> 16
    g1 = (2 * u[2] * 65536 + 3 * p3 + 32768) >> 16
    h = (2 * u[2] * 65536 + 6 * p3 + 32768) >> 16
    v1 = (u[1] * 65536 + v2 * mu + 32768) >> 16
    g = (u[1] * 65536 + g1 * mu + 32768) >> 16
    v0 = (u[0] * 65536 + v1 * mu + 32768) >> 16
    corrected = saturate(v0, SAMPLE_BITS)
    return corrected, corrected != v0, g, h


def error_terms(corrected, reference, g, h):
    """Rounded e*g and q = g*g + e*h terms."""
    e = corrected - reference
    eg = saturate(round_shift(e * g, TERM_SHIFT), TERM_BITS)
    q = saturate(round_shift(g * g + e * h, TERM_SHIFT), TERM_BITS)
    return eg, q


def window_taps(sample, frame, lane, lane_delay, farrow_taps=FARROW_TAPS):
    """Window and mu for a frame; sample(s) gives linearized sample s."""
    integer_part = lane_delay >> FRACTION_BITS
    mu = (lane_delay >> 16) & 0xFFFF
    if not -1 <= integer_part <= 4:
        return [0] * farrow_taps, mu
    base = 4 * frame + lane - integer_part + center(farrow_taps)
    return [sample(base - t) for t in range(farrow_taps)], mu


# ------------------------------------------------------- delay accumulator

class DelayAccumulator:
    """Frame accumulator F and the four lanes' delays, with loads."""

    def __init__(self):
        self.reset()
        self.steps = self._steps(0, 0, [0] * LANES, 0)

    def reset(self):
        self.frame_delay = 0
        self.lane_delay = [0] * LANES
        self.drift = 0
        self.load_now = False
        self.skip = False
        self.hold = False

    @staticmethod
    def _steps(drift, value, lane_part, load_value):
        normal = wrap(4 * drift + value, DELAY_BITS)
        skip = wrap(8 * drift + value - FOUR, DELAY_BITS)
        return {
            "normal": normal,
            "skip": skip,
            "normal_lane": [wrap(normal + p, DELAY_BITS) for p in lane_part],
            "skip_lane": [wrap(skip + p, DELAY_BITS) for p in lane_part],
            "value": value,
            "value_lane": [wrap(load_value + p, DELAY_BITS) for p in lane_part],
        }

    def clock(self, rst_n, load_soon, load_absolute, load_value, load_drift):
        """One ck_adc edge; the arguments are the values before the edge."""
        if self.load_now or load_soon:
            drift_source = load_drift
        else:
            drift_source = self.drift
        value_source = load_value if (load_soon and not load_absolute) else 0
        lane_part = [lane * drift_source for lane in range(LANES)]
        next_steps = self._steps(drift_source, value_source, lane_part, load_value)

        steps = self.steps
        if self.hold:
            # a correction that meets a pending held frame adds no drift step
            add_normal = steps["value"]
            add_skip = wrap(steps["normal"] - FOUR, DELAY_BITS)
            add_normal_lane = steps["value_lane"]
            add_skip_lane = [wrap(s - FOUR, DELAY_BITS) for s in steps["normal_lane"]]
        else:
            add_normal = steps["normal"]
            add_skip = steps["skip"]
            add_normal_lane = steps["normal_lane"]
            add_skip_lane = steps["skip_lane"]
        f = self.frame_delay
        sum_normal = wrap(f + add_normal, DELAY_BITS)
        crosses_four = sum_normal >= FOUR
        crosses_zero = sum_normal < 0

        if not rst_n:
            self.reset()
        else:
            if self.load_now and load_absolute:
                self.frame_delay = load_value
                self.lane_delay = list(steps["value_lane"])
                self.skip, self.hold = False, False
            elif self.hold and not self.load_now:
                self.skip, self.hold = False, False
            elif crosses_four:
                self.frame_delay = wrap(f + add_skip, DELAY_BITS)
                self.lane_delay = [wrap(f + s, DELAY_BITS) for s in add_skip_lane]
                self.skip, self.hold = True, False
            elif crosses_zero:
                self.frame_delay = wrap(sum_normal + FOUR, DELAY_BITS)
                self.lane_delay = [wrap(f + s + FOUR, DELAY_BITS) for s in add_normal_lane]
                self.skip, self.hold = False, True
            else:
                self.frame_delay = sum_normal
                self.lane_delay = [wrap(f + s, DELAY_BITS) for s in add_normal_lane]
                self.skip, self.hold = False, False
            if self.load_now:
                self.drift = load_drift
            self.load_now = load_soon
        self.steps = next_steps


# ------------------------------------------------------------ lane array

def idle_inputs():
    """Port values of one cycle with nothing to do."""
    return {
        "rst_n": 1,
        "div_phase": 0,
        "frame": [0] * LANES,
        "frame_valid": 0,
        "ref_data": [[0] * 4 for _ in range(LANES)],
        "ref_valid": 0,
        "coef_data": 0,
        "coef_addr": 0,
        "coef_wr": 0,
        "coef_apply": 0,
        "dly_value": 0,
        "dly_drift": 0,
        "dly_abs": 0,
        "dly_load": 0,
    }


class LaneArray:
    """The four lanes with their exchange, one ck_adc cycle per step().

    step() takes the port values of a cycle and returns the lane outputs seen
    during that cycle, before its closing edge.  Samples are signed integers:
    raw samples 12-bit, linearized and corrected samples and reference
    samples 16-bit.  ref_data holds four samples per lane, sample 0 first.
    """

    def __init__(self, farrow_taps=FARROW_TAPS):
        self.farrow_taps = farrow_taps
        self.cycle = 0
        self.phase = 0
        self.previous_div_phase = 0
        self.held_ref_data = [[0] * 4 for _ in range(LANES)]
        self.held_ref_valid = 0
        self.held_apply = 0
        self.farrow_apply_pipe = [0] * FARROW_APPLY
        self.shadow = [0] * FIELDS
        self.staged = [0] * FIELDS
        self.active = [0] * FIELDS
        self.accumulator = DelayAccumulator()

        self.frames = {}
        self.banks = {}
        self.delays = {}
        self.references = {}
        self.linearized = {}
        self.results = {}
        self.terms = {}

        self.valid_pipe = [0] * (ACCUMULATE + 1)
        self.output_pipe = [0] * OUTPUT
        self.skip_pipe = [0] * OUTPUT
        self.hold_pipe = [0] * OUTPUT
        self.reference_valid_pipe = [0] * (OUTPUT - ACCUMULATE)
        self.cor_valid = 0
        self.stat_skip = 0
        self.stat_hold = 0
        self.stat_sat = [0] * LANES

        self.term_valid = [[0] * 3 for _ in range(LANES)]
        self.term_valid_before = [0] * LANES
        self.pair = [dict(valid=0, eg_sum=0, eg_last=0, q_sum=0, q_last=0) for _ in range(LANES)]
        self.est = [dict(valid=0, eg_sum=0, eg_last=0, q_sum=0, q_last=0) for _ in range(LANES)]

    # datapath values, each computed once from the recorded state

    def _bank(self, cycle):
        return self.banks.get(cycle, [0] * FIELDS)

    def _raw(self, sample):
        frame = self.frames.get(sample // 4, [0] * LANES)
        return frame[sample % 4]

    def _linearized(self, frame, lane):
        key = (frame, lane)
        if key not in self.linearized:
            sample = 4 * frame + lane
            raw = [self._raw(sample - j) for j in range(5)]
            self.linearized[key] = postdistort(raw, self._bank(frame + BIAS_STAGE),
                                               self._bank(frame + TAP_STAGE))
        return self.linearized[key]

    def _sample(self, sample):
        return self._linearized(sample // 4, sample % 4)

    def _result(self, frame, lane):
        key = (frame, lane)
        if key not in self.results:
            lane_delay = self.delays.get(frame + ACCUMULATE, [0] * LANES)[lane]
            taps, mu = window_taps(self._sample, frame, lane, lane_delay, self.farrow_taps)
            u = subfilters(taps, self._bank(frame + FARROW_STAGE), self.farrow_taps)
            self.results[key] = horner(u, mu)
        return self.results[key]

    def _term(self, frame, lane):
        key = (frame, lane)
        if key not in self.terms:
            corrected, _, g, h = self._result(frame, lane)
            reference = self.references.get(frame + ACCUMULATE, [0] * LANES)[lane]
            self.terms[key] = error_terms(corrected, reference, g, h)
        return self.terms[key]

    def outputs(self):
        """Lane outputs during the current cycle."""
        c = self.cycle
        out = {
            "hist_out": [self._linearized(c - HIST_STAGE, lane) for lane in range(LANES)],
            "cor_data": [self._result(c - OUTPUT, lane)[0] for lane in range(LANES)],
            "cor_valid": [self.cor_valid] * LANES,
            "stat_skip": [self.stat_skip] * LANES,
            "stat_hold": [self.stat_hold] * LANES,
            "stat_sat": list(self.stat_sat),
        }
        for name in ("valid", "eg_sum", "eg_last", "q_sum", "q_last"):
            out["est_" + name] = [self.est[lane][name] for lane in range(LANES)]
        return out

    def step(self, inputs):
        """Run one cycle: return its outputs, then take the closing edge."""
        c = self.cycle
        out = self.outputs()
        rst_n = inputs["rst_n"]
        phase = self.phase
        capture = inputs["div_phase"] == 1

        # record what the stages see during this cycle
        self.frames[c] = [wrap(s, 12) for s in inputs["frame"]]
        self.banks[c] = list(self.active)
        self.delays[c] = list(self.accumulator.lane_delay)
        self.references[c] = [wrap(self.held_ref_data[lane][phase], 16) for lane in range(LANES)]

        # estimator terms during this cycle
        terms = [self._term(c - TERM_STAGE, lane) for lane in range(LANES)]
        terms_before = [self._term(c - TERM_STAGE - 1, lane) for lane in range(LANES)]
        saturated = [self._result(c - OUTPUT + 1, lane)[1] for lane in range(LANES)]

        # ck_d2 rises at this edge when div_phase[0] goes from 0 to 1
        ck_d2_edge = (inputs["div_phase"] & 1) and not (self.previous_div_phase & 1)

        # estimator pairs and their hand-over to ck_d2
        if ck_d2_edge:
            for lane in range(LANES):
                if not rst_n:
                    self.est[lane]["valid"] = 0
                else:
                    self.est[lane]["valid"] = self.pair[lane]["valid"]
                for name in ("eg_sum", "eg_last", "q_sum", "q_last"):
                    self.est[lane][name] = self.pair[lane][name]
        for lane in range(LANES):
            pair = self.pair[lane]
            if phase % 2 == 0:
                eg, q = terms[lane]
                eg_before, q_before = terms_before[lane]
                pair["eg_sum"] = eg + eg_before
                pair["eg_last"] = eg
                pair["q_sum"] = q + q_before
                pair["q_last"] = q
            if not rst_n:
                pair["valid"] = 0
            elif phase % 2 == 0:
                pair["valid"] = int(self.term_valid[lane][2] and self.term_valid_before[lane])

        # term valid pipeline
        for lane in range(LANES):
            enable = int(self.cor_valid and self.reference_valid_pipe[-1])
            if not rst_n:
                self.term_valid[lane] = [0, 0, 0]
                self.term_valid_before[lane] = 0
            else:
                self.term_valid_before[lane] = self.term_valid[lane][2]
                self.term_valid[lane] = [enable] + self.term_valid[lane][:2]

        # valid, skip and hold down to the output register
        accumulator = self.accumulator
        if not rst_n:
            self.reference_valid_pipe = [0] * (OUTPUT - ACCUMULATE)
        else:
            self.reference_valid_pipe = [self.held_ref_valid] + self.reference_valid_pipe[:-1]
        if not rst_n:
            self.valid_pipe = [0] * (ACCUMULATE + 1)
            self.output_pipe = [0] * OUTPUT
            self.skip_pipe = [0] * OUTPUT
            self.hold_pipe = [0] * OUTPUT
            self.cor_valid = 0
            self.stat_skip = 0
            self.stat_hold = 0
            self.stat_sat = [0] * LANES
        else:
            self.cor_valid = self.output_pipe[OUTPUT - 1]
            self.stat_skip = self.skip_pipe[OUTPUT - 1]
            self.stat_hold = self.hold_pipe[OUTPUT - 1]
            self.stat_sat = [int(self.output_pipe[OUTPUT - 1] and saturated[lane]) for lane in range(LANES)]
            entering = int(self.valid_pipe[ACCUMULATE] and not accumulator.hold)
            self.output_pipe = [0] * (ACCUMULATE + 1) + [entering] + self.output_pipe[ACCUMULATE + 1:OUTPUT - 1]
            self.skip_pipe = [0] * (ACCUMULATE + 1) + [int(accumulator.skip)] + self.skip_pipe[ACCUMULATE + 1:OUTPUT - 1]
            self.hold_pipe = [0] * (ACCUMULATE + 1) + [int(accumulator.hold)] + self.hold_pipe[ACCUMULATE + 1:OUTPUT - 1]
            self.valid_pipe = [0, int(inputs["frame_valid"])] + self.valid_pipe[1:ACCUMULATE]

        # delay accumulator: steps two cycles before the capture edge, load at it
        accumulator.clock(rst_n, bool(inputs["dly_load"]) and phase == 2, bool(inputs["dly_abs"]),
                          wrap(inputs["dly_value"], DELAY_BITS), wrap(inputs["dly_drift"], DRIFT_BITS))

        # coefficient banks: biases and Farrow staging in phase 0, taps in
        # phase 1, Farrow coefficients nine cycles after the biases
        apply_first = self.held_apply and phase == 0
        farrow_apply = self.farrow_apply_pipe[-1]
        if not rst_n:
            self.active = [0] * FIELDS
        else:
            for f in range(FIELDS):
                if f < MODULUS_BIAS:
                    if self.held_apply and phase == 1:
                        self.active[f] = self.shadow[f]
                elif f < FARROW:
                    if apply_first:
                        self.active[f] = self.shadow[f]
                elif farrow_apply:
                    self.active[f] = self.staged[f]
        if apply_first:
            for f in range(FARROW, FIELDS):
                self.staged[f] = self.shadow[f]
        if not rst_n:
            self.farrow_apply_pipe = [0] * FARROW_APPLY
        else:
            self.farrow_apply_pipe = [int(apply_first)] + self.farrow_apply_pipe[:-1]

        # take the ck_d4 ports at the capture edge; slices go to the shadow bank
        if capture:
            self.held_ref_data = [list(words) for words in inputs["ref_data"]]
            if inputs["coef_wr"]:
                base = 4 * inputs["coef_addr"]
                for j in range(4):
                    raw = (inputs["coef_data"] >> (16 * j)) & 0xFFFF
                    self.shadow[base + j] = stored_field(base + j, raw, self.farrow_taps)
        if not rst_n:
            self.held_ref_valid = 0
            self.held_apply = 0
        elif capture:
            self.held_ref_valid = int(inputs["ref_valid"])
            self.held_apply = int(inputs["coef_apply"])

        # follow the top's divider
        self.phase = (inputs["div_phase"] - 1) % 4
        self.previous_div_phase = inputs["div_phase"]
        self.cycle += 1
        return out


# ------------------------------------------------------------- stimulus

RESET_CYCLES = 41


def profile_load(words, first_period, apply=True):
    """ck_d4 periods that write profile words 0 to 3 slice by slice, then apply."""
    periods = {}
    for slice_index in range(SLICES):
        periods[first_period + slice_index] = {
            "coef_data": slice_of_words(words, slice_index),
            "coef_addr": slice_index,
            "coef_wr": 1,
        }
    if apply:
        periods[first_period + SLICES] = {"coef_apply": 1}
    return periods


def delay_load(period, value, drift, absolute):
    """One ck_d4 period carrying a delay load.

    value is in units of 2^-32 sample (F itself when absolute, else the
    correction) and drift in 2^-32 sample per sample.
    """
    return {period: {"dly_value": value & ((1 << DELAY_BITS) - 1),
                     "dly_drift": drift & ((1 << DRIFT_BITS) - 1),
                     "dly_abs": int(absolute),
                     "dly_load": 1}}


def build_inputs(frames, frame_valid=None, ck_d4=None, reset_cycles=RESET_CYCLES):
    """Per-cycle port values.

    frames[c] is the raw frame at frame_data in cycle c.  div_phase counts
    c mod 4, rst_n is low for the first reset_cycles cycles, and ck_d4 maps
    a ck_d4 period p to the ck_d4 port values it holds.  Period p spans
    cycles 4p+2 to 4p+5 and ends at the capture edge after cycle 4p+5, where
    div_phase is 1.  Every port left out of a period is idle in it.
    """
    ck_d4 = ck_d4 or {}
    inputs = []
    for c, frame in enumerate(frames):
        port = idle_inputs()
        port["rst_n"] = int(c >= reset_cycles)
        port["div_phase"] = c % 4
        port["frame"] = [int(s) for s in frame]
        if frame_valid is None:
            port["frame_valid"] = int(c >= reset_cycles)
        else:
            port["frame_valid"] = int(frame_valid[c])
        port.update(ck_d4.get((c - 2) // 4, {}))
        inputs.append(port)
    return inputs


def run_lanes(inputs, farrow_taps=FARROW_TAPS):
    """Outputs of the four lanes for every cycle, and the model with its terms."""
    lanes = LaneArray(farrow_taps)
    outputs = [lanes.step(port) for port in inputs]
    return outputs, lanes
