SFO estimator
=============

The estimator in the top measures the sampling time offset and the sampling
frequency offset (drift) of the converter against the training reference, and
gives the delay load that corrects them in the lanes. It sums the lanes'
error-gradient terms over one training window and then takes one Newton step
for the offset and the drift, as in the reference thesis on low-complexity
linearization and SFO compensation (Section 4.5 and Appendix A.2).

The module ``sfo_estimator`` contains two parts. ``sfo_accumulator`` runs on
ck_d2 and builds the time-weighted sums while the window is running.
``sfo_solver`` runs on ck_d4 and solves the 2x2 Newton system after the window
with one shared multiplier and a sequential divider (``sfo_divider``). The
bit-accurate model is ``model/estimator.py``, and the RTL matches it bit for
bit.

Ports
-----

=================== === ======= ======= ==============================================
Port                Dir Width   Clock   Meaning
=================== === ======= ======= ==============================================
ck_d2               in  1
ck_d4               in  1
rst_d2_n            in  1       ck_d2   synchronous reset of the accumulators
rst_d4_n            in  1       ck_d4   synchronous reset of the solver and results
est_window          in  1       ck_d2   the lane words of this cycle belong to the window, timed as lane_est_valid
lane_est_valid      in  4       ck_d2   lane l at bit l
lane_est_eg_sum     in  4 x 29  ck_d2   lane l at [29l+28:29l], sum of the two e*g terms
lane_est_eg_last    in  4 x 28  ck_d2   lane l at [28l+27:28l], the later e*g term
lane_est_q_sum      in  4 x 29  ck_d2   sum of the two q terms
lane_est_q_last     in  4 x 28  ck_d2   the later q term
acc_clear           in  1       ck_d4   clears the sums before a window
solve_start         in  1       ck_d4   pulse, starts the Newton step
checks_on           in  1       none    arms the assertions once the reset pin has acted, drives no logic
load_frames         in  16      ck_d4   N, reference-grid frames from the window start to the frame before the load step
drift_now           in  24      ck_d4   drift in use, signed, LSB 2^-32 sample per sample
solve_busy          out 1       ck_d4   a solve is running
solve_done          out 1       ck_d4   one-period pulse, results valid
est_eps             out 40      ck_d4   offset update at the window's first sample, signed, LSB 2^-32
est_drift           out 24      ck_d4   drift update, signed, LSB 2^-32 sample per sample
load_value          out 36      ck_d4   correction for the load frame, signed 4.32, magnitude below 3.5
load_drift          out 24      ck_d4   drift_now + est_drift, saturated
flag_singular       out 1       ck_d4   the Hessian is not positive definite, results are zero
flag_clamped        out 1       ck_d4   a result was saturated or clamped
=================== === ======= ======= ==============================================

The first ck_d2 registers of ``sfo_accumulator`` capture the lane ports
directly, with no logic in front of them, so they are the capture registers of
the lane-to-top ck_d2 paths.

Normal operation
----------------

You run one Newton round as follows:

1. Assert ``acc_clear`` for one ck_d4 period before the window's first cycle.
2. Let the lanes send the window's 512 ck_d2 cycles of terms (1,024 frames),
   with ``est_window`` high in each of them, whether or not the pair is valid.
3. Pulse ``solve_start`` in a ck_d4 period after the one in which
   ``est_window`` is last high.
4. Wait for ``solve_done``, 95 ck_d4 periods after the ``solve_start`` period
   (29 when the Hessian is singular).
5. Present ``load_frames`` and ``drift_now`` for the load frame. One ck_d4
   period later ``load_value``, ``load_drift`` and ``flag_clamped`` belong to
   those values, and you load them into the lanes unless ``flag_singular`` is
   set.

Time index and Newton step
--------------------------

Inside a window the time index of a term is n = 8j + 4c + l, where j counts the
window cycles (``est_window`` high) since ``acc_clear``, c is 0 for the earlier
frame of the pair and 1 for the later one, and l is the lane. The delay model
is tau(n) = eps + n drift. With e the corrected sample minus the reference, and
g and h the first and second derivatives of the corrected sample with respect
to the delay, the lanes send eg = e g and q = g g + e h, both rounded by the
same shift. The ratio of the two sums is then in samples.

The Newton step for the cost (1/2) sum e^2 is

.. code-block:: text

   [d_eps, d_drift] = -H^-1 [sum eg, sum n eg]
   H = [[sum q, sum n q], [sum n q, sum n^2 q]]

Accumulation
------------

Each ck_d2 cycle the capture registers take the four lanes' words. The next
stage folds them into five terms, which the third stage adds into the
cascades. Let S_l and W_l be lane l's pair sum and later term, and m = 4c + l
the place of a term inside the cycle:

==== ========================================================================= ==== ========
Term Definition                                                                Bits Used for
==== ========================================================================= ==== ========
s    S_0 + S_1 + S_2 + S_3 = sum of x_m                                        31   eg and q
u    S_1 + 2 S_2 + 3 S_3 + 4 (W_0 + W_1 + W_2 + W_3) = sum of m x_m            33   eg and q
v    S_1 + 4 S_2 + 9 S_3 + 16 W_0 + 24 W_1 + 32 W_2 + 40 W_3 = sum of m^2 x_m  36   q
==== ========================================================================= ==== ========

Every window cycle steps the cascades, whether or not its pair is valid, so each
term keeps the index of its frame. A cycle whose pair is not valid in all four
lanes adds zero terms (x = 0 for s, u and v). Its terms drop out, and the other
terms keep their weights. The count of window cycles stops at 512, so a longer
window ignores its extra cycles. In a window cycle every cascade stage adds the
old value of the stage before it:

.. code-block:: text

   A <- A + x        B <- B + A        D <- D + 2 B + A

After J window cycles with inputs x(0) to x(J-1), A holds sum x, B holds
sum r x and D holds sum r^2 x, with r = J - 1 - j. The weights count backward
from the last cycle, so no flush cycles and no multiplications are needed, and
they hold for any J. The sums are therefore taken over the reversed index
k = 8r - m = 8 (J - 1) - n:

.. code-block:: text

   P0 = A_eg                  = sum eg
   P1 = 8 B_eg - A_u,eg       = sum k eg
   Q0 = A_q                   = sum q
   Q1 = 8 B_q - A_u,q         = sum k q
   Q2 = 64 D_q - 16 B_u,q + A_v,q = sum k^2 q

The widths come from the largest magnitudes that the lane port ranges allow
(magnitudes of S up to 2^28 and of W up to 2^27) over 512 cycles, where sum r is 130,816 and
sum r^2 is 44,608,256. Nothing can overflow, whatever the lanes send.

=============== ===================== =====
Register        Largest magnitude     Bits
=============== ===================== =====
A (eg, q)       2^39                  40
B (eg, q)       2^46.997              48
D (q)           2^55.411              57
A_u (eg, q)     2^40.807              42
B_u (q)         2^48.805              50
A_v (q)         2^43.129              45
P0, Q0          2^39                  40
P1, Q1          2^49.998              51
Q2              2^61.411              63
count           512                   10
=============== ===================== =====

The sums are formed by constant shifts and adds from the cascade registers and
read by the solver only after the window, on the ck_d4 edge that ends the
snapshot period. That path is timed as an ordinary ck_d2 to ck_d4 path, so no
timing exception is needed. The assertion ``sums_held_while_solving`` checks
that no window cycle steps the cascades while ``solve_busy`` is high,
``lanes_in_step`` checks that the four ``lane_est_valid`` bits agree, and
``valid_inside_window`` checks that no valid pair arrives outside the window.

In the top, ``est_window`` is ``ref_valid`` delayed by the five ck_d4 periods
from a reference word on ``ref_data`` to its first pair on the ``est_*``
ports. It is therefore high for exactly the 512 cycles of the window, and an
ABORT does not cut off the pairs still in the lanes. The reference readout
delays it by four ck_d4 periods, and a ck_adc register takes it at the capture
edge, as the lanes take ck_d4 data. It then changes at the ck_d2 edges at which
the lanes' ``est_*`` words change, so that a netlist simulation without delays,
which takes ck_adc data at a shared edge one cycle early, shifts both alike.

Solving
-------

The solver works in the reversed time frame, with the time scaled by 2^-12 so
that the three Hessian entries have similar sizes. All shifts are arithmetic
and round toward minus infinity.

Snapshot
   h0 = Q0, h1 = Q1 >> 12, h2 = Q2 >> 24, g0 = P0 and g1 = P1 >> 12, into
   40-bit registers.

Normalization
   For 20 periods, all five registers are shifted right by one place unless
   h0, h1 and h2 fit in 20 signed bits and g0 and g1 in 24. A common shift
   leaves the solution unchanged, and the gradient keeps four bits of headroom
   over the Hessian.

Products
   One 20 x 24 product per period, kept exactly, gives
   det = h0 h2 - h1^2 (40 bits), num_eps = h1 g1 - h2 g0 and
   num_drift = h1 g0 - h0 g1 (45 bits each).

Singular Hessian
   When det <= 0 or h0 <= 0 the Hessian is not positive definite. The divisions
   are skipped, ``est_eps``, ``est_drift`` and the corrections are zero, so
   ``load_drift`` equals ``drift_now``, and ``flag_singular`` is set.

Division
   A restoring divider works on magnitudes with the divisor aligned by 2^7:

   .. code-block:: text

      q_eps   = trunc(|num_eps| * 2^32 / det)     39 steps, limit 2^39 - 1
      q_drift = trunc(|num_drift| * 2^20 / det)   23 steps, limit 2^23 - 1

   A check period before the steps compares the dividend (the magnitude of
   num_eps, or 16 times that of num_drift) with det * 2^7. When the quotient would not fit, the
   magnitude is set to the limit and the saturation is recorded. The sign of the numerator is applied afterwards,
   so both quotients are rounded toward zero. q_eps is the offset update at
   k = 0 in units of 2^-32 sample. q_drift is the drift update in the reversed
   frame in units of 2^-32, because the 2^-12 time scale is taken back by the
   2^20 in place of 2^32.

Return to forward time
   est_drift = -q_drift, and est_eps = q_eps - 8 (J - 1) est_drift, saturated
   to 40 bits. This moves the offset from k = 0, the first term of the last
   cycle, to n = 0, the window's first sample.

Load value and drift
--------------------

Outside a solve the multiplier serves the load. Every ck_d4 period the solver
registers

.. code-block:: text

   load_value = clamp(est_eps + 4 N est_drift, -(7 * 2^31 - 1), 7 * 2^31 - 1)
   load_drift = saturate24(drift_now + est_drift)

from the ``load_frames`` (N) and ``drift_now`` of the period before, so you
present N one ck_d4 period ahead of the load. ``flag_clamped`` is set when the
solve recorded a saturated quotient or offset, when the current value is
clamped, or when ``load_drift`` saturates. The clamp keeps the correction below
3.5 samples, so a load can skip or hold at most one frame.

Sequence and cycle counts
-------------------------

Periods are counted in ck_d4 from the period in which ``solve_start`` is high
(period 0). ``solve_busy`` is high from period 1 to the period before
``solve_done``.

=========== =========== ====================================================
Phase       Periods     Work
=========== =========== ====================================================
snapshot    1           sums into the five registers, window count J
normalize   2 to 21     common right shift
products    22 to 25    det, then num_eps, singular check
offset      26 to 66    load, check and 39 steps, num_drift formed meanwhile
drift       67 to 91    load, check and 23 steps
return      92 to 93    est_drift, then est_eps
final       94          first load value, flags
done        95          ``solve_done`` high
=========== =========== ====================================================

With a singular Hessian the two division phases are left out and
``solve_done`` comes in period 29.

Special cases
-------------

``solve_start`` is ignored while ``solve_busy`` is high. ``est_eps`` and
``est_drift`` hold partial quotients during a solve and are valid from
``solve_done`` until the next ``solve_start``. ``load_value``, ``load_drift``
and ``flag_clamped`` hold their last values during a solve. ``acc_clear`` is
sampled on both ck_d2 edges of its period and wins over a window cycle, so a
window cycle that reaches the cascade while it is high is lost. The solver
copies J at the snapshot, so you may clear the sums for the next window while a
solve runs, provided no new terms arrive before ``solve_done``.

``rst_d4_n`` abandons a solve in progress and clears the results and flags,
after which ``load_drift`` follows ``drift_now``. ``rst_d2_n`` clears the sums
and the count. A window with fewer than 512 cycles gives a correct step for its
own cycles, because J is taken from the count of window cycles. Invalid pairs
at the window's ends change neither J nor the index of any other term.

Precision and convergence
-------------------------

When the Hessian sets the normalization shift, its largest entry keeps at least
19 significant bits, and the gradient is rounded at the same place. On the
closed-loop check below, the fixed-point steps differed from floating-point
Newton steps on the same terms by at most 3.2e-5 sample in the offset and
0.015 ppm in the drift.

``tests/estimator/check_convergence.py`` runs three rounds in closed loop on a
signal delayed by 0.3 samples with a 300 ppm drift, starting from drift 0, with
the load 1,360 frames after each window's start. The lane datapath is replaced
there by a floating-point stand-in (an ideal band-limited interpolator, rounded
samples and terms rounded to 28 bits), while the estimator is the bit-accurate
model. The training signal is 12 tones up to 0.05 cycles per sample. The
timing error is the largest over the next window:

==== ============= ==============
Seed After round 1 After round 2
==== ============= ==============
1    0.117         0.000120
2    0.113         0.000212
3    0.109         0.000012
4    0.178         0.000596
5    0.171         0.000693
==== ============= ==============

Newton's method converges only near the solution. At drift 0 the first window
sees a timing error growing from 0.3 to 1.5 samples, and with tones up to
0.08 cycles per sample one of five signals stayed above 0.01 sample after the
second round, while with tones up to 0.1 none reached it. A faster training
signal needs more rounds or a first estimate of the drift.

Verification
------------

``tests/estimator/run.py`` runs, and reports as it goes:

* lint of the RTL with all warnings enabled
* the register widths against the bounds computed by the model
* the closed-loop convergence check
* the testbench ``tb_sfo_estimator``, which reads a command file written by
  ``gen_vectors.py`` from the model and checks the five sums and the count, all
  results and flags, the cycle count and the load value for each N, bit for
  bit
* a self-test that one corrupted expected value makes the testbench fail, and
  that each assertion fires on a bad input.

The cases cover a training signal in two rounds, random terms with positive,
negative and indefinite Hessians, quotient overflow and clamping, the extremes
of the lane ports, an empty window, short and long windows, a clear inside a
stream, a reset in the middle of a solve, and windows whose cycles at both
ends and about one in ten inside carry an invalid pair with nonzero words.
Elsewhere the vectors drive ``est_window`` only in cycles with a valid pair.
Build outputs go to ``build/estimator``.

The model functions that a testbench generator needs are:

.. list-table:: Model functions
   :header-rows: 1

   * - Function
     - Result
   * - ``Accumulators.step(valid, eg_sum, eg_last, q_sum, q_last, window)``
     - one ck_d2 cycle, a four-element list per argument. ``window`` defaults to
       the pair being valid
   * - ``Accumulators.sums()``
     - ``Sums`` (count, p0, p1, q0, q1, q2)
   * - ``accumulate(cycles)``
     - an ``Accumulators`` after a list of cycles
   * - ``solve(sums, load_frames, drift_now)``
     - ``Result`` with every output and ``cycles``
   * - ``track(est_eps, est_drift, saturated, load_frames, drift_now)``
     - load value, load drift and flag_clamped
   * - ``stream_from_terms(eg, q, valid_cycles, frame_valid)``
     - lane words from per-sample terms, n = 0 to 4,095, with an invalid pair
       where ``frame_valid`` is false
   * - ``quantize_terms(e, g, h, shift)``
     - 28-bit terms from floating-point e, g and h
   * - ``newton_float(eg, q)``
     - floating-point step for comparison
   * - ``width_bounds()``
     - largest magnitudes reachable from the lane ports

Size and timing
---------------

A trial synthesis of ``sfo_estimator`` alone with the slow-corner libraries
gave 8,959 cells, of which 1,524 are registers. The accumulator takes 5,164
cells (1,046 registers: 460 capture, 165 term and 422 cascade bits with the
count), the solver 3,491 and the divider 392. Static timing of that netlist at
the slow corner, with ideal clocks and no wires, met every path: 153 ps slack on
ck_d2, 198 ps from the cascades to the ck_d4 snapshot, and 485 ps on ck_d4. The
capture registers and the full-width cascades set most of the size. Clock
gating of the cascade and solver registers, if the flow adds it, would remove
most of the enable logic. Gate-level simulation, equivalence and layout of this
module alone were not run.
