=============
Lane datapath
=============

Each ``tumaco_lane`` turns one polyphase lane of the converter stream into a
linearized sample, exchanges it with the other three lanes, and interpolates
its corrected sample at the lane's own delay. During training it also forms
the error against the reference and the two Newton terms that the top's
estimator sums. This description gives every format, rounding and timing rule
that you need to reproduce the lane's outputs bit for bit. ``model/lane.py``
implements exactly these rules, and ``tests/lane/run_unit.sh`` compares the
RTL of four lanes with it.

The postdistorter follows the reference thesis on low-complexity linearization
and SFO compensation, Section 3.2, the Farrow interpolator its Section 2.8 and
Section 4.4, and the derivative terms its Section 4.5 and Appendix A.2.

Notation
========

Frame ``k`` is the frame that the top's input register takes at edge ``k``, so
that it is on ``frame_data`` in cycle ``k`` (the ck_adc cycle after edge
``k``). Sample ``n = 4k + l`` is lane ``l``'s sample of frame ``k``. ``x(n)`` is
the raw sample, ``y(n)`` the linearized sample, and ``l`` in a lane's own
formulas is its ``lane_index``. ``>>`` is an arithmetic right shift, which
rounds toward minus infinity, and ``sat_b(v)`` clamps ``v`` to the range of a
``b``-bit two's complement number. All sums are exact unless a width is given.

Formats
=======

.. list-table:: Number formats
   :header-rows: 1

   * - Value
     - Bits
     - Format
   * - raw sample ``x``
     - 12
     - signed, raw LSB
   * - bias ``bm_i``, ``br_i``
     - 12
     - signed, raw LSB
   * - modulus and ReLU features
     - 13
     - unsigned, raw LSB
   * - postdistorter and Farrow coefficients
     - 16
     - signed, LSB 2^-14
   * - linearized sample ``y``, corrected sample, reference
     - 16
     - signed, LSB = raw LSB / 16
   * - Farrow subfilter output ``u_k``
     - 18
     - signed, LSB of ``y``
   * - ``mu``
     - 16
     - unsigned fraction, LSB 2^-16 sample
   * - slope ``g`` and curvature ``h``
     - 21
     - signed, LSB of ``y`` per sample and per sample squared
   * - error ``e``
     - 17
     - signed, LSB of ``y``
   * - terms ``eg`` and ``q``
     - 28
     - signed, LSB 2^10 and 2^10 times the products' LSB
   * - ``F``, lane delay ``D``, ``dly_value``
     - 36
     - signed, LSB 2^-32 sample
   * - drift, ``dly_drift``
     - 24
     - signed, LSB 2^-32 sample per sample

Pipeline
========

A register of position ``p`` holds frame ``k`` in cycle ``k + p``. The lane owns
positions 1 to 19. The top's input register is position 0 and its output
register position 20, 20 cycles in all, which leaves two cycles of the
specification's limit of 22.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Position
     - Register contents
   * - 1
     - intake: ``frame_data``, ``frame_valid`` and the previous frame
   * - 2
     - ``x(n)`` to ``x(n-4)``, eight modulus and eight ReLU features
   * - 3
     - the 21 products, each as two partial products
   * - 4
     - seven sums of three products
   * - 5
     - two partial sums
   * - 6
     - ``y(n)``, which drives ``hist_out``
   * - 7
     - own ``y`` and ``hist_in``
   * - 8
     - the previous exchange frame, for the lookahead
   * - 9
     - three aligned frames of history. The accumulator's ``D``, hold and skip
       of this cycle belong to this frame
   * - 10
     - window of ``FARROW_TAPS`` samples, ``mu``, reference sample
   * - 11
     - the ``4 * FARROW_TAPS`` subfilter products as partial products
   * - 12
     - exact subfilter sums
   * - 13
     - ``u_0`` to ``u_3``
   * - 14
     - ``u_3 * mu`` as partial products
   * - 15
     - ``v_2``, ``g_1``, ``h``
   * - 16
     - ``v_2 * mu`` and ``g_1 * mu`` as partial products
   * - 17
     - ``v_1``, ``g``
   * - 18
     - ``v_1 * mu`` as partial products
   * - 19
     - ``cor_data``, ``cor_valid``, ``stat_*``
   * - 20
     - ``e``
   * - 21
     - ``e*g``, ``g*g`` and ``e*h`` as partial products
   * - 22
     - terms ``eg`` and ``q``
   * - 23
     - pair sums, taken by the ``est_*`` registers at the next ck_d2 edge

Every product is split over two cycles: the first cycle forms two partial
products from the low and the high bits of one operand, and the second adds
them inside the following sum. At the slow corner a 16-by-16 product does not
fit one 941 ps cycle with its register overhead.

Postdistorter
=============

For sample ``n`` the lane forms

``S = sum_{k=0..4} a_k x(n-k) + sum_{i=0..3} sum_{j=0,1} m_ij |x(n-j) + bm_i| + r_ij max(x(n-j) + br_i, 0)``

``y(n) = sat_16((S + 512) >> 10)``

with the biases of the active bank in cycle ``k + 1`` and the taps of the active
bank in cycle ``k + 2``. ``x(n-j)`` comes from frame ``k`` or ``k - 1``. ``y``
saturates at 32,767 and -32,768 and no flag reports it.

Lane exchange and window
========================

``hist_out`` carries ``y(4k + l)`` in cycle ``k + 6``. ``hist_in[16j+15:16j]``
must carry ``hist_out`` of lane ``(l + 1 + j) mod 4`` in the same cycle. The lane
rebuilds the samples in time order around its own sample and waits one frame
for the next frame's samples, so in cycle ``k + 9`` it holds ``y(4k + l + r)``
for ``r`` from -8 to 3.

Let ``D`` be the lane delay in cycle ``k + 9``, ``I = D >> 32`` its integer part
and ``mu = (D >> 16) mod 2^16``. With ``T = FARROW_TAPS`` and
``c = (T - 1) div 2`` the window is

``w_t = y(4k + l - I + c - t)``, ``t = 0 .. T-1``

``I`` is always from -1 to 4, so the select has six positions. Should ``I`` lie
outside that range, every ``w_t`` is 0.

Farrow interpolator
===================

The subfilter outputs, with the Farrow coefficients of the active bank in
cycle ``k + 10``, are

``u_k = sat_18((sum_t c_kt w_t + 2^13) >> 14)``, ``k = 0 .. 3``

and Horner's rule gives the corrected sample and its derivatives with respect
to the delay. They are exact integer formulas, none of the intermediate values
can overflow its register, and ``mu`` is the same in all of them:

.. list-table:: Horner chains
   :header-rows: 1

   * - Value
     - Formula
     - Bits
   * - ``v_2``
     - ``(2^16 u_2 + u_3 mu + 2^15) >> 16``
     - 19
   * - ``v_1``
     - ``(2^16 u_1 + v_2 mu + 2^15) >> 16``
     - 20
   * - ``v_0``
     - ``(2^16 u_0 + v_1 mu + 2^15) >> 16``
     - 21
   * - ``g_1``
     - ``(2^17 u_2 + 3 u_3 mu + 2^15) >> 16``
     - 21
   * - ``g``
     - ``(2^16 u_1 + g_1 mu + 2^15) >> 16``
     - 21
   * - ``h``
     - ``(2^17 u_2 + 6 u_3 mu + 2^15) >> 16``
     - 21

``cor_data = sat_16(v_0)``. ``stat_sat`` is high with ``cor_data`` when
``cor_valid`` is high and ``v_0`` was clamped.

A larger delay reads older input, and ``mu`` grows with the delay, so ``g`` and
``h`` are the first and second derivatives of the corrected sample with
respect to the delay without a change of sign.

Delay accumulator
=================

Every lane holds the same frame accumulator ``F``, the drift, and its own lane
delay ``D = F + l * drift``. It also holds a hold flag ``H`` and a skip flag
``K``. All values are 36-bit (drift 24-bit) and wrap as two's complement.

The capture edge is the edge that ends a cycle with ``div_phase`` = 1. A load
update is the update at a capture edge whose ck_d4 period carried
``dly_load`` = 1. In it ``d'`` is ``dly_drift`` and ``v`` is ``dly_value``.
At every edge the lane applies the first rule that fits:

.. list-table:: Accumulator update at each edge
   :header-rows: 1

   * - Case
     - New values
   * - ``rst_n`` low
     - ``F = D = 0``, drift 0, ``H = K = 0``
   * - load update with ``dly_abs`` = 1
     - ``F = v``, ``D = v + l d'``, drift ``d'``, ``H = K = 0``
   * - ``H`` = 1 and no load update
     - ``F``, ``D`` and drift kept, ``H = K = 0``
   * - any other edge
     - as below

For the last case let ``d`` be ``d'`` in a load update and the drift otherwise,
``w`` be ``v`` in a load update and 0 otherwise, and ``a`` be 0 when ``H`` = 1
and ``4d`` otherwise. The candidate is ``S = F + a + w``.

.. list-table:: Skip and hold
   :header-rows: 1

   * - Condition
     - New ``F``
     - New ``D``
     - Flags
   * - 0 <= ``S`` < 4
     - ``S``
     - ``S + l d``
     - ``H = K = 0``
   * - ``S`` >= 4
     - ``S - 4 + 4d``
     - ``S - 4 + 4d + l d``
     - ``K = 1``
   * - ``S`` < 0
     - ``S + 4``
     - ``S + 4 + l d``
     - ``H = 1``

A load update sets the drift to ``d'``. ``H = 1`` together with a load update
is the case of a load that meets a pending held frame, so it adds no drift
step. The top avoids it, but the lane gives it this exact meaning.

The values after edge ``e`` belong to frame ``e - 9``, which reaches
``cor_data`` in cycle ``e + 10``. ``cor_valid`` is the frame's ``frame_valid``
and not ``H``, ``stat_hold`` is ``H`` and ``stat_skip`` is ``K``, all in cycle
``e + 10``. A held frame is still computed, but ``cor_valid`` is low. After a
skip, the frame with ``K`` = 1 is the one two reference frames on.

``F`` can fall just below 0 only when a correction with a negative drift lands
within ``-4d`` above 4. The next edge then holds.

Estimator terms
===============

A ``ref_data`` word taken at capture edge ``C`` belongs to the four frames
whose accumulator values come from edges ``C`` to ``C + 3``. The frame of edge
``C + s`` takes sample ``s`` (``ref_data[16s+15:16s]``) as its reference ``r``
and the word's ``ref_valid``. With the corrected sample ``cor_data`` of that
frame:

``e = cor_data - r``

``eg = (e g + 512) >> 10``

``q = sat_28((g g + e h + 512) >> 10)``

``eg`` always fits 28 bits, so it needs no clamp. A term is valid when its
frame has ``cor_valid`` and ``ref_valid``.

The frames of edges ``C`` and ``C + 1`` form one pair, and those of ``C + 2``
and ``C + 3`` the next. For each pair the lane outputs

.. list-table:: Estimator outputs
   :header-rows: 1

   * - Port
     - Value
   * - ``est_eg_sum``, ``est_q_sum``
     - sum of the pair's two terms, 29 bits
   * - ``est_eg_last``, ``est_q_last``
     - the later term of the pair
   * - ``est_valid``
     - both terms valid

The ``est_*`` registers run on the lane's ck_d2 and take the pair of ``C`` and
``C + 1`` at the ck_d2 edge ``C + 16``, and the pair of ``C + 2`` and ``C + 3``
at ``C + 18``. Each pair stays on the ports for one ck_d2 cycle. Within a
training window the top numbers these ck_d2 cycles ``j``, and the earlier term
of a pair has time index ``n = 8j + lane_index`` and the later one
``n = 8j + 4 + lane_index``. The pair registers on ck_adc change only at edges
that are not ck_d2 edges, so the ck_d2 registers never read a value that
changes at their own edge, in hardware or in simulation.

Coefficient banks
=================

The lane stores the profile fields that it uses, in a shadow bank written by
slices and an active bank that the datapath reads. Field ``f`` is word
``f div 16``, bits ``[16(f mod 16)+15 : 16(f mod 16)]`` of the profile.

.. list-table:: Profile fields held by the lane
   :header-rows: 1

   * - Fields
     - Contents
     - Bits stored
   * - 0 to 4
     - linear taps ``a_0`` to ``a_4``
     - 16
   * - 5 + 2i + j
     - modulus taps ``m_ij``
     - 16
   * - 13 + 2i + j
     - ReLU taps ``r_ij``
     - 16
   * - 21 + i
     - modulus biases ``bm_i``
     - 12, the low bits of the field
   * - 25 + i
     - ReLU biases ``br_i``
     - 12, the low bits of the field
   * - 32 + 6k + t, ``t < FARROW_TAPS``
     - Farrow coefficients ``c_kt``
     - 16

Other fields are ignored. Slice ``s`` on ``coef_data`` holds fields ``4s`` to
``4s + 3``, field ``4s`` at ``[15:0]``.

With ``coef_wr`` high in a ck_d4 period, the capture edge ``C`` that ends the
period writes the slice ``coef_addr`` into the shadow bank. With ``coef_apply``
high, the active bank takes the shadow bank, a slice written at ``C`` included,
in three steps so that each frame sees one profile in every stage: the biases
at edge ``C + 1``, the postdistorter taps at ``C + 2``, and the Farrow
coefficients at ``C + 10``, from a staging copy taken at ``C + 1``. Frame ``C``
and later frames use the new postdistorter, and frames whose accumulator values
come from edge ``C + 9`` or later use the new Farrow coefficients. Two applies
must be at least three ck_d4 periods apart, because the staging copy holds one
profile. ``rst_n`` clears the active bank, so the lane outputs zeros until the
first apply. The shadow bank and the staging copy keep their contents.

Clocks, capture and reset
=========================

``div_phase`` is the top's divider count. The lane's ck_d2 is a register that
takes ``div_phase[0]`` at every ck_adc edge, so it rises at the edges that end
a cycle with an odd ``div_phase``, together with the top's ck_d2. In the
``shift`` mode ``scan_mode`` selects ck_adc instead.

.. list-table:: Where the ck_d4 inputs are taken
   :header-rows: 1

   * - Registers
     - Inputs
     - Edge
   * - ``ref_data`` and ``ref_valid`` holders, shadow slices, apply flag
     - ``ref_*``, ``coef_*``
     - capture edge, enabled while ``div_phase`` = 1
   * - ``F``, ``D`` and drift
     - ``dly_value``, ``dly_drift``, ``dly_abs``
     - capture edge, in a load update only
   * - accumulator steps and the load flag
     - ``dly_value``, ``dly_drift``, ``dly_abs``, ``dly_load``
     - the edge before the capture edge

The accumulator precomputes the load's steps one edge early, so its loop holds
only one add, the wrap and the choice of the next values. The inputs are
stable for the whole ck_d4 period, so that edge is three ck_adc cycles after
the ck_d4 edge that launched them.

Every flop with a reset uses ``rst_n`` synchronously: the valid, skip, hold and
status pipelines, the accumulator, the capture flags, the pair and
``est_valid`` registers, and the active bank. Datapath registers have no reset
and are flushed by the frames that arrive while ``rst_n`` is low.

``frame_valid`` only marks frames. A frame with ``frame_valid`` low is still
processed, and it can appear in the window of a valid neighbour.

FARROW_TAPS
===========

``FARROW_TAPS`` sets the taps per Farrow subfilter. It is 4, and the RTL
accepts 3 to 6. The first synthesis at 941 ps (SS, mixed Vt) gave 37,738 cells
at 3 taps, 42,169 at 4, 43,769 at 5 and 47,939 at 6. Three taps would be the
value nearest the planned 26,000 cells, but it cuts function: the three-tap
subfilters are about 0.09 sample off at mu = 0.5, the corrected output lies up
to about 900 LSB off the ideal grid, and the closed-loop training run ends 0.88
sample off after two rounds, where 4 taps reach 0.005 sample (the limit is 0.01).
Four taps, the planned value, is therefore kept. The lane stays far above the
plan at any setting because of its 37 two-cycle products (21 in the
postdistorter and 16 in the subfilters) and about 6,400 pipeline and coefficient
registers.
It changes the window length, the centre tap ``c``, the number of
subfilter products (``4 * FARROW_TAPS``) and the Farrow fields that the lane
stores. ``model/coefficients.py`` designs the subfilters for any of these
values.
