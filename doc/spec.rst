=========================
tumaco-lin specification
=========================

tumaco-lin corrects the output of one 12-bit, 4.25 GS/s converter of the
receiver. It removes the converter's nonlinear distortion with a memory
postdistorter and moves every sample onto the reference channel's time grid
with a cubic Farrow interpolator. The stream arrives as four polyphase lanes,
one sample per lane per ck_adc cycle (1062.5 MHz), and leaves in the same form.
The top estimates the sampling frequency offset (drift) and the sampling time
offset from a training capture and loads the result into the lanes. The
postdistorter follows the reference thesis on low-complexity linearization and
SFO compensation, Section 3.2, and the interpolator and the estimator follow its
Sections 2.8, 4.4 and 4.5 and Appendix A.2.

The kit is ASAP7. Timing is closed at SS (0.63 V, 100 C) and at FF.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells, first estimate
     - Own cells, planned (synthesis, run R1)
     - Own cells, routed (run R1)
   * - Lane partition, hardened once and placed four times
     - ``tumaco_lane``
     - ``u_lane0`` to ``u_lane3``, west to east
     - 26,000
     - 39,095 (5,770 um2)
     - 44,990
   * - Top
     - ``tumaco_lin``
     - one
     - 14,000
     - 20,639 (3,056 um2)
     - 42,087
   * - Block, with four lanes
     -
     -
     - 118,000
     - 177,019
     - 221,947

The first estimate was missed at every legal ``FARROW_TAPS`` (run S1), so the
planned size is the measured one: about 39,100 cells per lane and 20,600 of the
top's own, 177,000 for the block after synthesis and 222,000 routed. The
planned figures are the flow's synthesis of commit b35f1f1 in run R1, and the
routed ones are that run's final netlists, with the clock trees and the scan and
repair buffers but without tap and fill cells. The floor plan was sized from the
first full synthesis, whose lane had 39,126 cells, 31 more than these.

The lane's size is set by ``FARROW_TAPS``, the taps per Farrow subfilter. It is
4, the RTL accepts 3 to 6, and it is never overridden per instance. The first
full synthesis kept 4, and the lane datapath description, section FARROW_TAPS,
gives the reason and the cell count at each setting. Each lane has a static
input ``lane_index[1:0]``, tied at the top, so the four instances share one
netlist and one layout.

You will find the ports and registers, with the behaviour that you can observe
at them, in the port and register description. The bit-exact lane arithmetic is
in the lane datapath description, and the Newton step in the estimator
description.


Size
====

``python3 scripts/cell_breakdown.py`` counts the cells of each level by unit
and writes ``build/cell_breakdown.txt``. The tables below are its count of
``build/lane/synth/tumaco_lane.v`` and ``build/top/synth/tumaco_lin.v``, the
synthesis of commit b35f1f1 in run R1. Synthesis flattens each level, and only
the registers, clock gates and a few wrapper cells keep their RTL names. Every
other logic cell is charged to the unit whose registers, memory pins or lane
pins its output reaches through logic alone. A cell that reaches more than one
part is charged to the unit whose registers drive it, such as a register's
output inverter, and the 13 lane cells and 5 top cells that are left are
counted as shared.

.. list-table:: Lane cells by part (synthesis, run R1)
   :header-rows: 1

   * - Part
     - Contents
     - Logic
     - Registers
     - Cells
     - Share
   * - Products
     - 21 postdistorter and 16 Farrow subfilter products, two cycles each
     - 17,636
     - 1,708
     - 19,344
     - 49.5%
   * - Sums
     - postdistorter features and adder tree, subfilter sums
     - 4,517
     - 798
     - 5,315
     - 13.6%
   * - Horner chains
     - sample, slope and curvature, with their four products
     - 3,670
     - 540
     - 4,210
     - 10.8%
   * - Error terms
     - ``e``, the products ``e*g``, ``g*g`` and ``e*h``, the ck_d2 sums
     - 3,154
     - 704
     - 3,858
     - 9.9%
   * - Coefficient registers
     - shadow, active and staging banks with their clock gates
     - 987
     - 1,632
     - 2,619
     - 6.7%
   * - Pipelines
     - intake, exchange history and window, reference samples
     - 810
     - 699
     - 1,509
     - 3.9%
   * - Control
     - delay accumulator, valid and phase pipes, ck_d2 divider
     - 1,738
     - 352
     - 2,090
     - 5.3%
   * - Port buffers and shared
     -
     - 150
     - 0
     - 150
     - 0.4%
   * - Total
     -
     - 32,662
     - 6,433
     - 39,095
     -

.. list-table:: Top cells by part, lanes and SRAMs apart (synthesis, run R1)
   :header-rows: 1

   * - Part
     - Contents
     - Logic
     - Registers
     - Cells
     - Share
   * - Estimator
     - cascaded accumulators, Newton solver and divider
     - 6,990
     - 1,530
     - 8,520
     - 41.3%
   * - Control and registers
     - delay, window and training control, status counters, AHB port and
       registers, clocks and resets
     - 5,040
     - 1,269
     - 6,309
     - 30.6%
   * - Capture, reference and profile
     - capture control, reference readout, profile loader
     - 1,580
     - 1,438
     - 3,018
     - 14.6%
   * - SRAM and lane inputs
     - bus and datapath selects in front of the SRAMs, lane input buffers
     - 1,414
     - 0
     - 1,414
     - 6.9%
   * - Sample and pass-through registers
     - west input and east output registers, both pass-through stages
     - 434
     - 626
     - 1,060
     - 5.1%
   * - Port buffers and shared
     -
     - 318
     - 0
     - 318
     - 1.5%
   * - Total
     -
     - 15,776
     - 4,863
     - 20,639
     -

Half the lane is its 37 two-cycle products, and most of its 6,433 registers
are the pipeline of those products and the coefficient banks that feed them, so
no legal ``FARROW_TAPS`` brings the lane near the first estimate.

Data flow
=========

A frame is the four samples that arrive in one ck_adc cycle. The top registers
the 48-bit frame at the west edge and sends the whole frame to all four lanes,
so each lane keeps the raw history of every phase. Each lane linearizes its own
phase and publishes the 16-bit result. The top passes each lane's linearized
sample to the other three lanes over the lane exchange, which has only buffers
at the top. Each lane then interpolates its corrected sample from the exchanged
history and returns it to the top, which registers the four corrected samples
at the east edge as 64 bits plus ``out_valid``.

During training, each lane also forms the error against the stored reference
and two terms of the Newton step, and sends sums of them to the top on ck_d2.

Lane pipeline
-------------

Cycles are counted in ck_adc from the top's input register (cycle 0).

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - top input register (west edge)
   * - 1
     - lane intake register, raw frame and valid
   * - 2
     - features: bias add, modulus and ReLU, linear taps from the raw history
   * - 3 to 4
     - 21 products: 5 linear taps, 4 bias-modulus and 4 bias-ReLU branches of
       2 taps each
   * - 5 to 6
     - adder tree and rounding to the 16-bit linearized sample, which is
       registered on ``hist_out``
   * - 7
     - exchanged samples registered from ``hist_in`` at the receiving lane
   * - 8
     - one frame of lookahead, so that a lane whose delay is just below zero
       finds the next frame's sample
   * - 9
     - window select: the integer part of the delay picks six positions of
       history
   * - 10 to 12
     - four subfilters of ``FARROW_TAPS`` taps, products and sums
   * - 13 to 18
     - Horner: three multiply-adds, two cycles each
   * - 19
     - rounding, saturation and the lane output register (``cor_data``)
   * - 20
     - top output register (east edge)

Latency budget
--------------

A frame captured by the top's input register at one ck_adc edge reaches the
top's output register exactly 20 edges later. The limit is 22. The two spare
cycles are kept for paths that placement shows to be long and are not spent
anywhere else. Channel alignment in the receiver relies on this bound, so any
change to the table above must keep the total at 22 or less and update this
section.

The error-gradient stage runs beside cycles 13 to 18. It uses the same
subfilter outputs for the first and second derivatives of the interpolated
sample with respect to the delay, ``g`` and ``h``, and forms
``e = corrected - reference``, ``e*g`` and ``q = g*g + e*h``. Over each ck_d2
cycle the lane adds the two consecutive values of each term (sum) and keeps the
later one (last), so that the top can rebuild the time-index weights exactly
with ``n = 8j + 4c + lane_index``, where ``j`` counts ck_d2 cycles in the
window and ``c`` is 0 for the earlier frame of the pair and 1 for the later.
These terms do not count against the latency.


Delay accumulator
=================

The delay of output sample ``n`` of the reference grid is
``tau(n) = epsilon + n*drift``, as in the reference thesis, Section 4.4. The
output is the input interpolated at position ``n - tau(n)``, so a larger delay
reads older input. For reference frame ``m``, read from input frame ``k``,
lane ``l`` uses

``tau = 4*(m - k) + F + l*drift``

where ``F`` is the frame accumulator. ``F`` stays in [0, 4). It is held
identically in every lane and in the top, and all copies change in the same
ck_adc cycle, so no control passes between the lanes cycle by cycle. The
fractional part of the lane's own delay goes down the Horner chain as ``mu``.
The integer part selects the window in the same cycle as the add and the wrap.
This add, wrap and select is the lane's only recurrence that cannot be
pipelined, and it sets the lane's critical loop.

Near a wrap a lane's own delay ``F + l*drift`` can lie just outside [0, 4), so
the integer part is signed, from -1 to 4, and the select covers six positions,
including the lookahead frame.

Normal operation, skip and hold
-------------------------------

Let ``F`` be the accumulator value used for the last output frame ``m``. In the
next cycle the lanes form ``F_cand = F + 4*drift`` and apply exactly one rule:

.. list-table:: Accumulator rules
   :header-rows: 1

   * - Condition
     - Output in this cycle
     - New ``F``
     - Status
   * - 0 <= ``F_cand`` < 4
     - frame ``m+1``, ``out_valid`` high
     - ``F_cand``
     -
   * - ``F_cand`` >= 4 (skip)
     - frame ``m+2``, ``out_valid`` high. Frame ``m+1`` is never output.
     - ``F_cand - 4 + 4*drift``
     - ``stat_skip`` pulse, skip counter +1
   * - ``F_cand`` < 0 (hold)
     - none, ``out_valid`` low
     - frame ``m+1`` follows in the next cycle at ``F_cand + 4``
     - ``stat_hold`` pulse, hold counter +1

On a skip, ``F`` advances by ``8*drift - 4``, because two reference frames pass
in one cycle. The extra ``4*drift`` is the skipped frame's drift. Without it the
delay loses ``4*drift`` on every skip (0.0004 sample at 100 ppm), which adds up
to a whole sample after about 2,500 skips. On a hold, the input advances one
frame and the reference grid does not.

The drift is limited to ``|drift| < 2^-10`` sample per sample (976 ppm). A
larger value is refused and flagged in a status register, as described below.

Delay loads
-----------

A delay load is applied at the capture phase (the one ck_adc cycle in each
ck_d4 period in which ck_d4 data is taken into ck_adc registers), in the same
ck_adc cycle in every lane and in the top. ``dly_drift`` always replaces the
drift. ``dly_abs`` selects one of two kinds of load:

.. list-table:: Delay loads
   :header-rows: 1

   * - Kind
     - ``dly_abs``
     - Effect
     - Use
   * - Absolute
     - 1
     - ``F := dly_value``, with 0 <= value < 4. No skip or hold is counted.
     - initialization only: after reset and when a profile that carries a
       delay is applied
   * - Correction
     - 0
     - ``F_cand = F + 4*drift_new + dly_value``, to which the skip and hold
       rules above apply
     - every estimator result

A correction that crosses 0 or 4 therefore holds or skips one frame and is
counted, like any other wrap. The top clamps the correction to
``|dly_value| < 3.5`` samples, so that one skip or one hold always brings the
corrected ``F`` back into range.

Absolute loads are never used for corrections. A correction applied as an
absolute value modulo 4 moves the output by four samples without a skip or a
hold. For example, with ``F = 0`` and a true offset of -0.1 sample, the
absolute load is 3.9, and the previous frame is output a second time with no
trace in the status.

The estimator's correction
--------------------------

The Newton step estimates the offset at the first frame of the training window
and the drift over the window. The correction is extrapolated to the load
frame ``m_L``:

``dly_value = d_eps + 4*N*d_drift``, ``drift_new = drift + d_drift``

where ``N`` counts reference-grid frames from the window's first frame to
``m_L``. Skipped frames are counted and held cycles are not. The top issues a
correction only at a capture phase from which its copy of ``F`` cannot reach 0
or 4 within the next eight frames. Otherwise it waits one more ck_d4 period.
``N`` is therefore known one ck_d4 period ahead of the load. A Hessian that is
not positive definite (its determinant or its first diagonal entry is not
positive) produces no load and sets a flag.


Training and capture
====================

Window start
------------

Capture and training use fixed memory addresses and time indices, so a window
must contain no skip or hold. A window of 1,024 frames starts only at a frame
from which the top's copy of ``F`` cannot reach 0 or 4 within 1,024 frames.
Because ``|drift| < 2^-10``, ``F`` moves by less than 4 over one window, so
such a frame comes within one wrap period. A larger drift is refused with a
status flag, and no window starts.

Reference alignment
-------------------

The training signal is periodic with 4,096 samples, that is 1,024 frames, and
each lane's reference SRAM holds its phase's 1,024 samples. The top keeps a
reference-grid frame counter ``m``, modulo 1,024, that starts at 0 with the
first frame after ``rst_n`` is released. It advances by 1 for each output
frame, by 2 on a skip and by 0 on a hold, so it follows the reference grid
through every wrap that happens outside a window.

The reference sample for frame ``m`` in lane ``l`` is read from address
``(m + REF_PHASE) mod 1024`` of that lane's reference, where ``REF_PHASE`` is a
register. The readout fetches word ``floor(i/4)`` and the next word, where
``i = (m + REF_PHASE) mod 1024``, and rotates them so that ``ref_data`` always
carries the reference samples of the exact next four output frames, sample 0 at
``[15:0]``. The value of ``m`` at the window's first frame is stored in a
register, so software can relate the estimate to the reference.

Without this counter the readout started at address 0 whatever frame the
window began at, and the error was formed against a reference up to 1,023
frames away.

Capture
-------

A capture writes 1,024 frames per lane. Each 128-bit capture word holds four
frames of one lane, each as a pair of the raw sample (sign-extended to 16 bits)
and the corrected sample. The word layout and the readout over AHB are given in
the port and register description.


Top units
=========

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - Sample intake and output registers
     - ck_adc
     - west input register, east output register with ``out_valid``
   * - Capture control
     - ck_adc into ck_d4
     - packs four raw and four corrected samples of a lane into one 128-bit
       word per ck_d4 cycle and writes the four capture SRAMs
   * - Reference readout
     - ck_d4
     - reads and rotates the reference words, drives ``ref_data`` and
       ``ref_valid`` for exactly the window's 1,024 frames
   * - Profile loader
     - ck_d4
     - reads the selected profile, writes it into every lane's shadow
       coefficient bank over ``coef_*``, then applies it at a common frame
   * - Delay control
     - ck_adc, ck_d4
     - the top's copy of ``F``, the frame counter ``m``, the window-start and
       load-timing rules, ``dly_*``
   * - SFO estimator
     - ck_d2, ck_d4
     - cascaded accumulators on ck_d2 build the time-index-weighted sums of
       ``e*g`` (powers 0 and 1) and ``q`` (powers 0 to 2), and a Newton step on
       ck_d4 (2x2 solve, sequential divider) gives ``d_eps`` and ``d_drift``
   * - AHB-Lite port and registers
     - hclk
     - 32-bit slave with wait states, memory windows, a request and acknowledge
       handshake into ck_d4 for every SRAM or ck_d4 register access
   * - Clock and reset
     - ck_adc
     - top dividers, scan bypass muxes, reset synchronizers, reset sequencer,
       soft reset
   * - Pass-through
     - ck_pt
     - two register stages of 256 bits, from the south edge to the north edge

The cascaded accumulators follow the reference thesis, Paper F. Every lane
port is driven by a register on one side and captured by a register on the
other, with only buffers between them at the top.

Memory ownership
----------------

The SRAMs are single-port without a write mask. An AHB write into a wide word
is a read, a merge by HSIZE and byte lane, and a write of the whole word,
through the ck_d4 handshake. A memory belongs either to the datapath (capture
running, training running or profile loading) or to the AHB port. An AHB
access to a memory that the datapath owns completes with an ERROR response and
changes nothing.


Memories
========

.. list-table:: Memories (all on ck_d4, behind wrappers)
   :header-rows: 1

   * - Count
     - Kit macro
     - Size (um)
     - Wrapper
     - Contents
   * - 4
     - fakeram_256x128
     - 16.72 x 84.0
     - ``sram_256x128``
     - capture, one per lane: 1,024 frames of raw and corrected samples
   * - 4
     - fakeram_256x64
     - 16.72 x 42.0
     - ``sram_256x64``
     - training reference, one per lane: 1,024 samples of 16 bits. Word ``w``
       holds frames ``4w`` to ``4w+3``, frame ``4w`` at ``[15:0]``
   * - 1
     - fakeram7_64x256
     - 33.25 x 46.8
     - ``sram_64x256``
     - 12 coefficient profiles of 5 words, profile ``p`` at words ``5p`` to
       ``5p+4``

One 128-bit or 64-bit word per lane per ck_d4 cycle carries four samples, which
is exactly the lane's rate. The profile word layout is given in the port and
register description. Word 4 of a profile stays in the top and holds the
initial delay and drift for an absolute load.

The kit's SRAM views are typical-only. Every timing figure on a path into or
out of an SRAM rests on them, carries a 10% derate, and is an estimate. The kit
ships no model for fakeram7_64x256, so the project provides one. In the kit's
orientation every SRAM has its pins on the west edge, on M4. The floorplan
mirrors some of them, as described in section Floorplan.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ps)
     - Setup uncertainty (ps)
     - Source
     - Relation
   * - ck_adc
     - 1062.5 MHz
     - 941.176
     - 28.24
     - converter, west edge
     - master
   * - ck_d2
     - 531.25 MHz
     - 1882.353
     - 56.47
     - one divider in each lane and one at the top
     - synchronous to ck_adc
   * - ck_d4
     - 265.625 MHz
     - 3764.706
     - 112.94
     - one divider at the top
     - synchronous to ck_adc
   * - hclk
     - up to 250 MHz
     - 4000
     - 120
     - AHB fabric, north edge
     - asynchronous
   * - ck_pt
     - 1062.5 MHz
     - 941.176
     - 28.24
     - pass-through bus, south edge
     - asynchronous

Hold uncertainty is 8 ps for every clock, at SS and FF. In the ``shift`` mode,
ck_adc, hclk and ck_pt run at 100 MHz (10 ns, 300 ps setup and 8 ps hold
uncertainty), and every divided clock is ck_adc through the clock mux in its
divider wrapper, selected by ``scan_mode``.

The bypass skips the divider register's clock-to-output delay, its output
buffer and the pads on its loads, so shift mode clocks the divided registers
earlier than functional mode does. In run T7 the gap was 103.5 ps in the lane
and 123.0 ps (ck_d4) and 135.8 ps (ck_d2) at the top at SS, and 46.6, 48.7 and
52.4 ps at FF (``scripts/bypass_offset.tcl`` on the routed databases). In shift
mode the divided registers then sit 32 to 40 ps ahead of the top's ck_adc
registers at SS.

The gap is left in place, because closing it costs more than it saves. Two
full rebuilds delayed the bypass leg with clock buffers behind the divider's
own clock pin. The table gives the shift-mode hold repair of each.

.. list-table:: Shift-mode hold repair against the bypass delay (full rebuilds at 8 threads)
   :header-rows: 1

   * - Bypass
     - Top, before routing
     - Top, shift ECO
     - Lane
     - Top functional setup at SS after the shift ECO
   * - Not delayed (run T7)
     - 1,121 endpoints, 607 buffers
     - 9 endpoints, 167 buffers
     - 1 endpoint, 51 buffers
     - +13.5 ps (+13.6 ps before it)
   * - Divided registers at the late branch's arrival
     - 2,249 endpoints, 1,075 buffers
     - 15 endpoints, 617 buffers
     - 19 endpoints, 211 buffers
     - +2.6 ps (+16.1 ps before it), FF hold +1.4 ps
   * - Matched to the divided input
     - 2,719 endpoints, 1,985 buffers
     - 106 endpoints, 1,601 buffers
     - 1 endpoint, 51 buffers
     - stopped, an added buffer left FF hold at +4.4 ps

Shift mode clocks the whole ck_adc family from ck_adc, and each ck_adc chain
holds ck_adc and divided registers side by side. Delay given to the bypass
moves the divided registers later against the ck_adc registers next to them on
the chains and across the crossings, and the hold repair grew with it. The
shift ECO's buffers also cost functional setup. The
shift-mode repair of run T7 costs 0.1 ps of functional setup. The functional
ECO keeps the 26 ck_adc register inputs with under 60 ps of functional setup
slack that divided registers reach out of the shift-mode repair.

The shift ECO runs at SS and then at FF, each corner in a session of its own.
The FF pass only puts a buffer at each register input still under the 5 ps
hold margin. In run R6 two inputs of the delay tracker that the SS pass had
mended stood at +0.3 and +4.2 ps at FF, and flat timing missed the first by
0.4 ps. The FF pass took the first to +11.6 ps in the flow's own timing.

Dividers
--------

The top's divider count ``c`` (2 bits) advances on every ck_adc edge outside
the ``rst_n`` hold described below, and runs through the soft reset. ck_d2 is
high while ``c`` is even, and ck_d4 is high while ``c`` is 2 or 3, so both rise
as ``c`` enters 2 and every ck_d4 rising edge is a ck_d2 and a ck_adc rising
edge. Each divided clock is a register followed by a clock buffer inside a
``clock_divider`` wrapper, and the generated clock is defined on that buffer's
output.

The count has no reset. It is held at 0 while the synchronized ``rst_n`` is
low and for four ck_adc cycles after it rises. The reset sequencer keeps the
last four samples of the synchronized ``rst_n`` in a shift register, and the
hold is asserted while the synchronized ``rst_n`` or any of these samples is
low. The hold depends only on the synchronizer. When every flop powers up
unknown and ``rst_n`` is low from the start, the hold is known after the second
ck_adc edge and the count is a known 0 after the third. The AHB soft reset
never touches the count.

The rising edges fall on a count other than 0 on purpose, so that holding the
count at 0 can only lengthen a period of ck_d2 or ck_d4. Forcing the count from
2 to 0 and holding it for ``h`` edges gives a ck_d4 period of ``h`` + 2 ck_adc
cycles. Even a one-cycle pulse on the synchronized ``rst_n`` holds the count
for five edges, so every period around a hold is longer than nominal. A ck_d4
high phase can shrink to one ck_adc cycle (941 ps), which is still longer than
ck_adc's own high phase.

Each lane receives the count as ``div_phase[1:0]`` on ck_adc, through a fixed
number of top registers. The lane's ck_d2 divider compensates that delay, so its
rising edges fall in the same ck_adc cycle as the top's. ck_d2 is one SDC clock
defined on the output of all five ck_d2 divider buffers, so paths from the
lanes' ck_d2 registers to the top's are timed as ordinary single-clock paths.

Timing among ck_adc, ck_d2 and ck_d4
------------------------------------

All paths among ck_adc, ck_d2 and ck_d4 are timed as synchronous. There is no
false path or clock group among them. The only exceptions are the multicycle
paths below.

.. list-table:: Multicycle paths
   :header-rows: 1

   * - From
     - To
     - Setup / hold
     - Reason
   * - top ck_d4 registers driving ``ref_*``, ``coef_*`` and ``dly_*``
     - lane ck_adc registers enabled at the capture phase
     - 4 / 3 ck_adc cycles
     - the capture enable fires only in the last ck_adc cycle of each ck_d4
       period, derived from ``div_phase``. A testbench assertion checks that it
       fires nowhere else
   * - the top's crossing copies on ck_adc (delay tracker outputs, status
       counter copies, capture words)
     - top ck_d4 registers and SRAM pins
     - 1 / 3 ck_adc cycles (hold from the launching clock)
     - the copies change only at the edge that ends ``c`` = 0, one ck_adc cycle
       before a ck_d4 edge, and next three edges after it. RTL assertions
       check this in every bench run

The estimator terms leave the lanes on ck_d2 registers and are captured by the
top's ck_d2 registers.

Every ck_adc register that the top's ck_d4 registers read is a copy that
changes only at the edge ending ``c`` = 0, which no divided clock rises on. The
copy takes the value that its source takes at that edge, so at the next edge,
where ck_d4 rises, copy and source are equal. The delay tracker's outputs, the
status counters and the capture words are such copies, and a reset reaches them
only at that edge. The divided registers take the family reset from a copy
that is asserted only at an edge that no divided clock rises on, one cycle late
where the request meets such an edge, and released with the family reset. A
divided register therefore never sees a ck_adc register change at its own edge.
Without this, a simulation of the netlist without delays, in which the divider
register updates with the ck_adc registers, gives the ck_d4 registers values one
ck_adc cycle newer than the balanced tree does.

Asynchronous crossings
----------------------

hclk and ck_pt are asynchronous to every other clock. The pass-through has no
crossing. Each crossing below is bounded to one ck_adc period (941 ps), and
``hresetn`` to 4 ns, with no hold check.

.. list-table:: Crossings
   :header-rows: 1

   * - Crossing
     - Scheme
   * - AHB request, hclk to ck_d4
     - two-flop synchronizer on the request, with address, data and byte enables
       held stable until the acknowledge
   * - AHB acknowledge, ck_d4 to hclk
     - two-flop synchronizer on the acknowledge, with read data held stable
   * - ``rst_n`` into ck_adc
     - reset synchronizer, then the reset sequencer
   * - port release, ck_adc to hclk
     - two-flop synchronizer feeding the datapath-ready flag
   * - port stopped report, hclk to ck_adc
     - two-flop synchronizer into the reset sequencer, which raises the port
       release again only after the report
   * - soft reset, hclk to ck_adc
     - two-flop synchronizer into the reset sequencer
   * - ``hresetn`` into hclk and into ck_d4
     - reset synchronizers, and the ck_d4 copy clears that end of the handshake


Resets
======

``rst_n`` resets the ck_adc family (ck_adc, ck_d2 and ck_d4) and ``hresetn``
resets the AHB side. Both are active low and asynchronous at their pins. Every
flop inside has a synchronous reset, because ASAP7's scan flops have no
asynchronous reset. The pass-through has no reset and holds data only.

Reset sequencer
---------------

The sequencer runs on ck_adc. Its reset request is the count hold or the
synchronized soft reset, and the family reset is asserted while the request
lasts. A settle counter starts when the request ends. After eight ck_adc cycles
the family reset is deasserted in the next ck_adc cycle that ends with a ck_d4
rising edge. The first active edge of ck_adc, ck_d2 and ck_d4 after any reset
is therefore the same edge, and every divider is in phase.

The divided clocks stop while the count is held, so the ck_d2 and ck_d4
registers keep their state until the hold ends. Because the request includes
the hold, the dividers then run for at least eight ck_adc cycles, with two
ck_d4 rising edges, under the family reset, and every register of the family
is reset before the release.

The sequencer also drives a port release, which the AHB port's datapath-ready
flag follows through its synchronizer. The port sends back a report, through a
synchronizer on ck_adc, that reads stopped once the port has seen the release
withdrawn with the flag clear and its request low, and active otherwise and
during ``hresetn``. The sequencer withdraws the release when a family reset
begins, but only once the report shows that the port has seen the release, so
that the port cannot miss a short reset. It raises the release again with the
family release, or later, once the report shows the port stopped. Until then a
hold, which changes only at the edge that ends count 0, keeps the ck_d4 end of
the bus handshake in reset. That end therefore never serves a request raised
before the port saw the reset, at any hclk frequency up to 250 MHz and for any
reset length, while the family itself leaves reset without waiting for hclk.

The lanes get their ``rst_n`` through as many register stages as the top's port
registers, so that no port takes a frame before the logic behind it leaves
reset, and a frame in the first cycle after a reset is not lost.

Reset of one domain alone
-------------------------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - ck_adc family
     - AHB side
     - Divider count
   * - ``rst_n`` low, ``hresetn`` high
     - reset as above, with ``out_valid`` low. Capture, training, profile
       loading and the estimator stop and clear. Memory contents are kept.
     - the datapath-ready flag clears through its synchronizer. Every access
       to an SRAM or a ck_d4 register, including one in flight, ends with ERROR
       and starts no request. The flag sets again only after the port has
       reported that it saw it clear
     - held at 0 while the synchronized ``rst_n`` is low and for four cycles
       after, then runs
   * - soft reset written over AHB
     - as for ``rst_n``
     - the datapath-ready flag clears in the same hclk cycle as the write, and
       sets again after the family reset is released and the port has
       reported that it saw the reset
     - untouched
   * - ``hresetn`` low, ``rst_n`` high
     - runs on, and a capture, training or load in progress completes
     - the port and its registers reset. Both ends of the handshake clear, so
       no transfer completes twice after the reset
     - untouched

The AHB register map, including the soft-reset bit and the datapath-ready flag,
is given in the port and register description.


Clock targets
=============

The insertion delay from the ck_adc port to the lane flops is set by the
receiver, which balances the four channels against each other. The window for
each target is the 100 ps skew limit centered on the target.

.. list-table:: Clock targets
   :header-rows: 1

   * - Figure
     - Target
     - Window
   * - Insertion, ck_adc port to every lane flop on ck_adc
     - 595 ps
     - 545 to 645 ps
   * - Insertion, ck_adc port to every lane flop on a divided clock
     - 714 ps
     - 664 to 764 ps
   * - Skew within each clock domain, over its flops at both levels
     - at most 100 ps
     - both corners
   * - Skew between ck_adc and a divided clock at each pair of crossing flops
     - at most 100 ps
     - both corners

The top's own registers on ck_adc and on the divided clocks are held to the
same windows, because the skew limit covers both levels. The two targets differ
by 119 ps, more than the 100 ps allowed at crossing flops. The ck_adc registers
that launch into or capture from a divided clock are therefore placed on a late
branch (600 ps or later), and the divided-clock registers at crossings on an
early one (700 ps or earlier).

At the top, many divided registers exchange data with ck_adc registers of the
top or of a lane (the ck_d4 registers that drive the lanes' load ports alone
are about 390 of 1,560), so each divided tree is built whole as the early side.
Both divided trees are built to 5 ps under the lanes' own ck_d2 insertion,
which puts them at about 675 to 690 ps, under the 700 ps bound and above the
664 ps floor of their window. The ck_adc registers of the top that cross to a
divided clock sit on a late branch 30 ps after the others.

The lane's own insertion from its ck_adc pin, ``P_lane``, is built once and is
the same in all four instances. The top's trunk is built to
``595 ps - P_lane`` at every lane's ck_adc pin. The lane's ck_d2 tree is built
so that its insertion from the same pin is ``P_lane + 119 ps``. ``P_lane`` is
measured on the lane's routed layout and passed to the top's clock tree script,
which builds the trunk to the remainder.

Insertion at FF
---------------

ASAP7's cells are 0.5 to 0.6 times as slow at FF as at SS, and the kit has one
RC set, so a tree that gives 595 ps at SS gives about 300 to 360 ps at FF. No
standard-cell tree meets the figure at both corners. The tree is built to the
SS figure. The FF figure is measured and stays listed as a miss with this
cause. The skew limits hold at both corners.


Ports and budgets
=================

.. list-table:: Top ports
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
     - Budget
   * - Samples in
     - ``adc_data[47:0]``, ``adc_valid``
     - ck_adc
     - west
     - input delay 425 ps
   * - Corrected out
     - ``out_data[63:0]``, ``out_valid``
     - ck_adc
     - east
     - output delay 470 ps
   * - AHB-Lite
     - ``ahb_*``
     - hclk
     - north
     - input and output delay 2.2 ns
   * - Pass-through
     - ``pt_in[255:0]``, ``pt_out[255:0]``
     - ck_pt
     - south in, north out
     - input and output delay 375 ps
   * - Clocks and resets
     - ``ck_adc``, ``rst_n`` (west), ``hclk``, ``hresetn`` (north),
       ``ck_pt`` (south)
     -
     -
     -
   * - Scan
     - ``scan_mode``, ``scan_enable``, ``scan_in[55:0]``, ``scan_out[55:0]``
     - shift clocks
     - north
     -

Lane ``l``'s raw sample is ``adc_data[12l+11:12l]`` and its corrected sample
``out_data[16l+15:16l]``.

Every port budget counts from the mean clock arrival at the block's port
registers. In the constraints this is a virtual clock that carries the
neighbouring channels' balanced insertion, so the launching or capturing
register outside sees the same clock arrival as the block's own port registers.
Referred to the ck_adc port instead, the 470 ps output budget cannot close. The
output register is clocked 500 ps or more after the port, and that latency
alone uses more than the 471 ps that the budget leaves in a 941 ps period.

What remains inside the block after the budget and the setup uncertainty:

.. list-table:: Internal share of each port path
   :header-rows: 1

   * - Path
     - Period (ps)
     - Budget (ps)
     - Left for the block (ps)
   * - ``adc_*`` to the input register
     - 941.2
     - 425
     - 488.0
   * - output register to ``out_*``
     - 941.2
     - 470
     - 443.0
   * - ``pt_in`` to the first stage, second stage to ``pt_out``
     - 941.2
     - 375
     - 538.0
   * - ``ahb_*`` in and out
     - 4000
     - 2200
     - 1680


Floorplan
=========

The floorplan follows from the lane's cell area, the capture SRAM's height and
the 2.2:1 outline. The floorplan scripts compute every size in this section from
the synthesized netlists with the formulas given here. The top's script stops
with an error if the lane is not square, the outline is not 2.2:1, a channel is
wider than 12 um, the west margin is narrower than the port-register
margin or the strip between the lanes and the SRAMs is lower than 4.00 um. The figures are those of the first full synthesis
(``FARROW_TAPS`` = 4). Figures marked as placed come from the placement run of
the flow at the first full synthesis.

The outline is not fixed until RTL freeze. It can then be fixed from the lane
side of 106.11 um and the top's outline of 482.922 um by 219.51 um.

Grids
-----

.. list-table:: Grids used in the derivation
   :header-rows: 1

   * - Grid
     - Size (um)
   * - Row height
     - 0.27
   * - Site
     - 0.054
   * - Core margin on every side, both levels
     - 1.08 (4 rows)
   * - M3 / M5 / M7 vertical tracks
     - 0.036 / 0.048 / 0.064
   * - Lane grid (common multiple of site, M3 and M5 tracks)
     - 0.432

Lane side
---------

The lane core is square and sized for 58% utilization. Its area ``A`` is the
synthesized cell area plus the growth of the scan swap, in which every flop is
replaced by its scan twin. The core side is rounded up to whole rows, and the
lane side ``L`` adds the core margin on both sides:

``C = ceil(sqrt(A / 0.58) / 0.27) x 0.27``

``L = C + 2 x 1.08``

.. list-table:: Lane side, from the first full synthesis
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 39,126, of which 6,433 flops
   * - Synthesized cell area
     - 5,770.68 um2
   * - Growth of the scan swap
     - 468.97 um2
   * - ``A``
     - 6,239.64 um2
   * - ``sqrt(A / 0.58)``
     - 103.72 um
   * - Core side ``C``
     - 103.95 um (385 rows)
   * - Lane side ``L``
     - 106.11 um
   * - Utilization of the core at the floorplan
     - 57.7%
   * - Utilization of the core, placed, taps and repair buffers included
     - 59.7%

The planning estimate was 26,000 cells and a lane side of 77.76 um. The lane
datapath description, section FARROW_TAPS, explains the difference.

Outline
-------

The lanes stand in a row on the south edge of the die, with channels of exactly
12.00 um between them. The row is

``R = 4L + 3 x 12.00``

Two heights bound the outline. The stacked height holds a lane, the capture
SRAM above it and the core margin under the north edge. A clearance of at least
4.00 um lies between the lanes and the SRAMs, and one of 4.00 um between the
SRAMs and the core's north edge. Each is a 2.00 um halo and 2.00 um of free
rows. The lanes sit on the die's south edge, so only the north core margin
counts.

``H_stack = L + 4.00 + 84.00 + 4.00 + 1.08``

The row-fit height is the one at which 2.2 times the height holds the lane row,
a 10.00 um margin for the port registers at each end, and the core margins:

``H_row = (R + 2 x (10.00 + 1.08)) / 2.2``

The outline takes the larger of the two, with the core rounded up to whole
rows, and its width is 2.2 times its height:

``H = 2 x 1.08 + ceil((max(H_stack, H_row) - 2 x 1.08) / 0.27) x 0.27``

``W = 2.2 H``

Since 2.2 rows is exactly 11 sites and ``2.2 x 2.16 um`` is 88 sites, ``W``
always falls on the site grid.

.. list-table:: Outline, from the first full synthesis
   :header-rows: 1

   * - Figure
     - Formula
     - Value (um)
   * - Lane side ``L``
     - see above
     - 106.11
   * - Lane row ``R``
     - ``4L + 3 x 12.00``
     - 460.44
   * - Stacked height ``H_stack``
     - ``L + 93.08``
     - 199.19
   * - Row-fit height ``H_row``
     - ``(R + 22.16) / 2.2``
     - 219.364
   * - Core height
     - whole rows
     - 217.35 (805 rows)
   * - Height ``H``
     - ``core height + 2.16``
     - 219.51
   * - Width ``W``
     - ``2.2 H``
     - 482.922
   * - West margin, to ``u_lane0``
     - ``(W - R) / 2`` on the site grid
     - 11.232
   * - East margin, from ``u_lane3``
     - ``W - R - west margin``
     - 11.250
   * - Lane x origins
     - ``11.232 + i (L + 12.00)``
     - 11.232, 129.342, 247.452, 365.562
   * - SRAM band bottom ``y_band``
     - see SRAM columns
     - 130.416
   * - Strip between the lanes and the SRAMs
     - ``y_band - L``
     - 24.306

Before the first synthesis, the outline was derived from the stacked height
alone, with ``W = 2.2 H``. That rule holds only while ``H_stack`` is the larger
height, which is for ``L`` up to 81.45 um (from
``L + 93.08 = (4L + 58.16) / 2.2``).
Once the lane is 106 um, the height-first rule gives a height of 199.19 um and
a width of about 438 um, 22 um short of the lane row itself. The outline
therefore takes the larger of the two heights. The design review's failing case,
in which a row-first outline is too short for a lane under a capture SRAM, still
holds for the planned lane of 77.76 um, for which ``H_row`` is 167.82 um
against an ``H_stack`` of 170.84 um.

Because the row governs, the outline is 20.32 um taller than the stack needs.
This height goes into the strip between the lanes and the SRAMs, where the
lane buses run.

Lane row and margins
--------------------

The four lanes are placed in R0, west to east, with their south edges on the
die's south edge rather than on the core's, so that no top wire runs east-west
under them. The row is centred, and its west end is on the site grid, which
leaves 11.232 um in the west and 11.250 um in the east. The sample input
registers (48) are fenced in the west margin next to the ``adc_*`` pins, and
the output registers (65, ``out_valid`` included) in the east margin next to the
``out_*`` pins. Each fence runs from the core's edge to the lane row over the
core's full height, about 10.2 um by 217.35 um.

The lane pitch must be a multiple of the lane grid (0.432 um), or the copies
east of ``u_lane0`` fall off the top's site grid and their pins off the top's
M3 and M5 tracks. A 12.00 um channel gives a pitch of 118.11 um, which is not
(``u_lane1`` to ``u_lane3`` were off by 0.012, 0.024 and 0.036 um in the first
placement run). The floorplan script therefore takes the widest pitch on the
lane grid within the 12 um limit, ``floor((L + 12) / 0.432) x 0.432 =
117.936 um`` (273 x 0.432 um), which makes the channel 11.826 um, and it puts
the row's west end on the lane grid. With that channel the same formulas give an
outline of 482.328 um by 219.24 um. The floorplan check holds every lane origin
to the lane grid.

SRAM columns
------------

Each lane's capture and reference SRAMs stand in the lane's own column, above
it. The band of SRAMs hangs from the north clearance, and its bottom edge is
put on the M4 track pitch, so that the SRAMs' M4 pins lie on tracks, which the
router needs to reach them:

``y_band = floor((H - 1.08 - 4.00 - 84.00) / 0.048) x 0.048``

The height that the outline has to spare becomes a strip of ``y_band - L``
above the lanes. In the built outline (219.24 um high) the band starts at
130.128 um and the strip is 24.018 um. Every lane pin is on a lane's north edge,
on M3 or M5, the lanes block M1 to M6 and the SRAMs block M1 to M4, so the
lane buses run east and west in this strip or over the SRAMs on M6. With a
strip of 4.00 um, global routing left 3,187 gcell edges congested in the middle
of the die.

The capture SRAM is at the west side of the column and mirrored (MY), so that
its pins face east. The reference SRAM is at the east side in R0, with its pins
facing west. In ``u_lane2``'s column the two swap sides, the reference SRAM
mirrored and the capture SRAM in R0, so that the short reference SRAMs flank the
corridor on both sides. With the tall capture SRAM against the corridor, the
wires across the corridor's walls and into its north end overflowed in global
routing. Both pin edges face the 68.67 um of logic between them. Every SRAM
has a 2.00 um halo, a placement blockage that also cuts the tap-cell rows, and
the halos of a column end exactly at the column's edges. Every SRAM keeps the
kit's orientation or its mirror, so its M4 signal pins stay on a vertical edge
and its M4 supply pins cross the top's M5 straps.

The profile SRAM is placed 2.00 um under the core's north edge, centred in
``u_lane1``'s column. It is mirrored, so that its pins face east onto the logic
above ``u_lane1``'s reference SRAM. The AHB pins are on the north edge above it.
The estimator, the profile loader and the rest of the top's logic are placed
without fences, at a target density of 0.45. Soft placement blockages cover
the strip from the west halo of ``u_lane1``'s reference SRAM to the east halo
of ``u_lane2``'s capture SRAM, where the lane buses cross the pass-through, and
the corridor's south half. They keep the estimator's logic out of both places,
whose wires would otherwise cross the flanking SRAMs on M6 alone, and still let
repair put buffers there.

.. list-table:: SRAM positions in the built outline (um, SRAM bodies)
   :header-rows: 1

   * - Element
     - Orientation
     - x from
     - x to
     - y from
     - y to
   * - ``u_lane0`` capture
     - MY
     - 13.232
     - 29.952
     - 130.128
     - 214.128
   * - ``u_lane0`` reference
     - R0
     - 98.622
     - 115.342
     - 130.128
     - 172.128
   * - ``u_lane1`` capture
     - MY
     - 131.168
     - 147.888
     - 130.128
     - 214.128
   * - profile
     - MY
     - 165.618
     - 198.868
     - 169.344
     - 216.144
   * - ``u_lane1`` reference
     - R0
     - 216.558
     - 233.278
     - 130.128
     - 172.128
   * - pass-through corridor (no SRAM)
     -
     - 233.278
     - 249.104
     - 106.11
     - 218.16
   * - ``u_lane2`` reference
     - MY
     - 249.104
     - 265.824
     - 130.128
     - 172.128
   * - ``u_lane2`` capture
     - R0
     - 334.494
     - 351.214
     - 130.128
     - 214.128
   * - ``u_lane3`` capture
     - MY
     - 367.040
     - 383.760
     - 130.128
     - 214.128
   * - ``u_lane3`` reference
     - R0
     - 452.430
     - 469.150
     - 130.128
     - 172.128

Outside the lanes and the SRAM halos, about 46,900 um2 of the core is left for
the top's own logic. Placed, that logic takes 3,797 um2.

Lane pins
---------

All 477 lane signal pins are on the north edge at two-track spacing. The
``ck_adc`` pin is on M5 at the middle of the edge (x = 53.055 um). The other
pins are placed in eight groups, west to east: ``frame``, ``hist``, ``cor``,
``control``, ``load``, ``est``, ``stat`` and ``scan``. Each group gets a share
of the edge between 1.00 um and ``L - 1.00`` um in proportion to its pin count.
In the abstract of the placement run, 361 pins are on M3, and 116 are on M5
(the ``est`` group and ``ck_adc``). The lane's supply pins are its M6 straps,
0.288 um wide at a pitch of 5.4 um, across its whole width. The abstract
obstructs M1 to M6 over the whole lane.

Top pins
--------

.. list-table:: Top pin spans (um)
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Layers
   * - West
     - ``adc_data[47:0]``, ``adc_valid``, ``rst_n``
     - y 106.176 to 210.272
     - M4, M6
   * - West
     - ``ck_adc``
     - y 108.112, in the strip above the lanes, on an M6 track
     - M6
   * - East
     - ``out_data[63:0]``, ``out_valid``
     - y 108.240 to 217.032
     - M4, M6
   * - North
     - ``ahb_*``, ``hclk``, ``hresetn``
     - x 129.168 to 224.046, over ``u_lane1``'s column
     - M3, M5, M7
   * - North
     - ``pt_out[255:0]``
     - x 233.820 to 249.864, over the channel
     - M3, M5, M7
   * - North
     - ``scan_*``
     - x 258.192 to 353.214, over ``u_lane2``'s column
     - M3, M5, M7
   * - South
     - ``pt_in[255:0]``, ``ck_pt``
     - x 235.328 to 244.134, in the channel's mouth (x 235.278 to 247.104)
     - M3, M5, M7

The top has 842 signal pins, all at two-track spacing, and its supply pins are
its M7 straps.

Each span runs from the first to the last pin shape of its group, as the pin
placer put them for releases 1.0 and 1.1. ``u_lane1``'s column runs from x =
129.168 to 235.278 um and ``u_lane2``'s from 247.104 to 353.214 um. A later
revision must fit the chip's routing as the last one did, so from release 1.2
on the floor plan draws every pin with release 1.1's shape and layer, fixed,
from a table generated from release 1.1's abstract
(``flow/tumaco_lin_pins.txt``, written by ``make pin-table``). Left to the
placer, release 1.2's netlist moved 736 of the 842 pins within their spans. A
port that the table lacks stops the floor plan, so a new port needs a new row
and a written reason.

Pass-through channel
--------------------

The pass-through enters on the south edge in the mouth of the channel between
``u_lane1`` and ``u_lane2``. Its first register stage is fenced in the channel
in eight bands of ``L / 8`` = 13.264 um, stacked from south to north, and bit
``b`` is placed in band ``floor(b / 32)``. The bands spread the stage's pins
over the channel's height, so that no part of the channel is crowded with them.
The bands cover the channel's west 7.02 um (x 235.278 to 242.298 um in the
built outline), and the 4.806 um column east of them is left free. The
detailed placer keeps every other cell out of a fence, so with the whole
channel fenced, the port buffers and the stage's output inverters were
legalized above the lanes, and each bit ran the length of the channel three
times. In the free column they stand next to their flops, with the ck_pt leaf
buffers.

The second stage is fenced in the north half of the corridor above the channel,
x 233.278 to 249.104 um and y 162.135 to 218.16 um in the built outline, where
162.135 um is halfway between the top of the lanes and the core's north edge.
``pt_out`` leaves on the north edge above it.

Any height of the channel is crossed once by each bit, by its input wire below
its flop or by its output wire above it, so every cross-section of the channel
carries 256 of the stage's 512 wires. The channel's vertical tracks are counted
on the power grid's layout.

.. list-table:: Vertical tracks across the 11.826 um channel
   :header-rows: 1

   * - Layer
     - Tracks
     - Free of supply straps
   * - M3
     - 328
     - 328
   * - M5
     - 246
     - 232
   * - M7
     - 184
     - 164
   * - Total
     - 758
     - 724

Global routing holds back 25% of every layer, which leaves 543 tracks, so the
256 wires of a cross-section take 47% of them, and even all 512 would fit.

The lanes own M1 to M6 and reach the south edge, so the 257 pins of ``pt_in``
and ``ck_pt`` must fit the channel's 12.00 um mouth. They use M3, M5 and M7 at
two-track spacing.

.. list-table:: Pin places in the 12.00 um mouth
   :header-rows: 1

   * - Layer
     - Track pitch (um)
     - Tracks
     - Places at two-track spacing
     - Pins, placed
   * - M3
     - 0.036
     - 333
     - 167
     - 110 (``ck_pt`` among them)
   * - M5
     - 0.048
     - 251
     - 126
     - 81
   * - M7
     - 0.064
     - 188
     - 94
     - 66
   * - Total
     -
     -
     - 387
     - 257

The pins take 66% of the places. Two pairs of the top's M5 straps and one pair
of its M7 straps cross the channel. They end at the core's edge, about 1.1 um
above the die's south edge, and the pin placer leaves out the places next to
them.

The lane exchange and the frame broadcast run east-west above the lanes and
over the SRAMs, which block M1 to M4 only. They cross the pass-through at the
north end of the channel.

Routing congestion
------------------

Global routing holds back a quarter of M2 to M4, which carry the cells' and the
SRAMs' pins, and 15% of M5 to M7. Over an SRAM, M6 is the only free horizontal
layer, and with a quarter of it held back the wires that enter the SRAMs' pin
edges counted as overflow there.

.. list-table:: Top global routing, gcell edges over the adjusted capacity
   :header-rows: 1

   * - Stage
     - Edges
     - Tracks
   * - Placement estimate
     - 24
     - 24
   * - Global route, after repair
     - 35
     - 37

Every edge that is left is one or two tracks over the adjusted capacity, and
the router reports free tracks on all of them. None lies in the channel. Nine
lie in the strip within 9 um of the lanes' north edges, where the lane pins
escape, six at the north edge beside the corridor, 13 at the pin edge and
corner of the profile SRAM and seven on the edges of the short reference SRAMs
that flank the corridor. The number moves by about 20 from one clock tree to the
next. No edge is over the layers' real track count, and that is the overflow
that the detailed routing stage judges and refuses. In run T7 the global route
left 30 edges over the adjusted capacity by 32 tracks and none over the real
capacity, and detailed routing ended with no violation.

Layers
------

.. list-table:: Routing layers
   :header-rows: 1

   * - Level
     - Signal
     - Clock
     - Supply
   * - ``tumaco_lane``
     - M2 to M6
     - M4 to M6
     - M1/M2 rails, M5 and M6 straps at a pitch of 5.4 um, M6 pins
   * - ``tumaco_lin``
     - M2 to M7, only M7 over the lanes
     - M4 to M7
     - M1/M2 rails, M5 and M6 straps outside the lanes, M7 straps 0.544 um
       wide at a pitch of 10.8 um across the whole die, M7 pins

The top's M7 straps cross the lanes and drop onto the lanes' M6 supply pins.
The top's M5 straps cross the SRAMs' M4 supply pins and connect to them.

IR drop
-------

Static IR drop is limited to 3% per rail. The drops of the two levels add, so
the limit is shared: at most 1.0% inside the lane, from its M6 pins to its
cells, and at most 2.0% in the top, from the top's supply pins to the lane pins
and to the top's own cells and SRAMs. The top carries the larger share because
it carries the current of all four lanes and of the SRAMs over longer straps.
The SRAM currents use the assumed figures of 4 mW per capture SRAM, 3 mW per
reference SRAM and 2 mW for the profile SRAM (30 mW in all), so the top's drop
is an estimate.


DFT
===

Every flop is a scan flop except the first stages of the synchronizers, of
which the top has seven and the lane none. Clock gates use the kit's ICG with
its test enable on ``scan_enable``. In the RTL, ``scan_out`` is tied low. The
project's own database scripts swap the flops for scan flops after the power
grid, and stitch the chains by location after global placement. The scan flops
of one shift clock are cut by x position into strips of equal count, one for
each chain, and each strip is ordered along a snake of two-row bands. Every
``scan_out`` is driven by a buffer of its own. At the top, chain ``c`` of lane
``l`` runs from ``scan_in[12l+c]`` through the lane's ``scan_in[c]`` and
``scan_out[c]`` to ``scan_out[12l+c]``.

.. list-table:: Scan chains, from the placement run of the flow at the first full synthesis
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Level
     - Shift clock
     - Chains
     - Scan flops
     - Length
   * - ``[12l+11:12l]``, lane ``l``
     - ``tumaco_lane``
     - ck_adc (ck_d2 bypassed)
     - 12 per lane
     - 6,433 per lane
     - 11 of 537, one of 526
   * - ``[53:48]``
     - top
     - ck_adc (ck_d2, ck_d4 bypassed)
     - 6
     - 3,601
     - 5 of 601, one of 596
   * - ``[54]``
     - top
     - hclk
     - 1
     - 104
     - 104
   * - ``[55]``
     - top
     - ck_pt
     - 1
     - 512
     - 512 (both pass-through stages)

A chain never mixes shift clocks, and no chain may be longer than 1,000 flops.
The scan stitching script stops with an error if a shift clock needs longer
chains. The floorplan check follows every chain from its ``scan_in`` to its
``scan_out`` and checks its count, length and clock, that every scan flop is on
a chain, and that ``scan_enable`` reaches every scan flop without inversion.
In the ``shift`` mode, ``scan_mode`` is 1 and every divider is bypassed. The
shift simulations (``make sim-scan`` and ``make sim-scan-top``) shift a random
pattern through every chain of the final netlists and check each chain's length
and polarity.

The SRAMs are deselected while ``scan_enable`` is high. Each SRAM wrapper gates
the macro's chip select and write enable with ``scan_enable``, so a shift never
writes a memory or reads one, and the nine macros draw no access current during
shift. ``scan_enable`` is used rather than ``scan_mode`` so that the memories
stay reachable in capture cycles. A capture can then write a memory from the
chains and read it into the flops behind it, and the logic around the SRAMs
keeps the coverage that it has in functional operation. The top's shift
simulation fails if any SRAM is selected or written at a shift edge.


Scan enable tree
----------------

``scan_enable`` is distributed by a buffer tree that the detailed placement
stage of each level builds (``flow/scan_enable_tree.tcl``, shaped by the level's
settings). The script takes out the buffers that synthesis put on the net and
drives every load again from the port: each scan register's ``SE``, each clock
gate's test enable, the SRAM wrappers' select and write-enable gates, and at
the top the four lanes' ``scan_enable`` pins. The SRAM gates take the enable
inverted, so their leaves are inverters. The sinks are grouped by place from the
leaves upward, each driver at the centre of its group, and any wire longer than
50 um gets repeaters, because the kit's wires (32 ohm/um on average) slow a long
net more than its load does. The tree is then sized to a slew of 80 ps at SS on
the placement estimate: a driver over the target is upsized once (every root
became a BUFx16f), and a net still over it gets a repeater halfway to each far
load.

.. list-table:: Scan enable tree in each level (run N1)
   :header-rows: 1

   * - Figure
     - ``tumaco_lane``
     - ``tumaco_lin``
   * - Loads
     - 6,433 scan registers, 18 clock gates
     - 4,856 scan registers, 3 clock gates, 11 SRAM gates (inverted), 4 lane
       pins
   * - Leaves, at most 16 loads within 20 um
     - 404 BUFx8
     - 422 BUFx8 and 8 INVx8
   * - Upper levels, at most 8 loads
     - 51 and 7 BUFx12f
     - 54 and 7 BUFx12f (one upsized to BUFx16f)
   * - Root at the port
     - one BUFx16f
     - one BUFx16f driving the lane pins and the top's own branch, behind 10
       BUFx4. The branch has 4 BUFx4 and a BUFx16f of its own
   * - Repeaters, BUFx12f
     - 17
     - 78
   * - Cells in all
     - 480
     - 585
   * - Worst slew at a load, SS, placement estimate
     - 65.2 ps
     - 76.9 ps

Release 1.1 had 329 buffers and inverters on the lane's enable and 318 on the
top's, which timing repair had grown into a chain 43 cells deep from the top's
port. The new top tree is at most 26 cells deep, of which 14 are the delay
cells.

Arrival and setup
~~~~~~~~~~~~~~~~~

The tree is aimed at an arrival within 1.2 ns of the port at every scan register
of both levels at SS. In the shift constraints ``scan_enable`` arrives 6 ns
after the mean arrival of the ck_adc port registers, and its paths to the hclk
registers are bounded by the 10 ns ``set_max_delay`` between ck_adc and hclk,
which counts no clock latency. An arrival of 1.2 ns then leaves at least 2 ns of
setup slack. ``make scan-enable-timing`` measures it flat, on the top's and the
lane's netlists with their extracted parasitics, and fails above 1.2 ns.

.. list-table:: Scan enable from the port to the 30,588 scan registers, flat (make scan-enable-timing)
   :header-rows: 1

   * - Figure
     - Release 1.1 (run R2), SS
     - Run N1, SS
     - Run N1, FF
   * - Latest arrival
     - 3,099.6 ps
     - 1,101.0 ps (top), 991.7 ps (lanes)
     - 564.7 ps
   * - Earliest arrival
     - 598.4 ps
     - 593.5 ps
     - 318.8 ps
   * - Spread
     - 2,501.2 ps
     - 507.4 ps
     - 245.9 ps
   * - Worst shift setup slack from ``scan_enable``
     - +203.4 ps
     - +2,339.7 ps
     - +3,145.0 ps
   * - Worst shift hold slack from ``scan_enable``
     - +110.7 ps
     - +104.2 ps
     - +61.5 ps

The latest register is one of the top's capture registers
(``u_capture_control``), and the earliest is in ``u_lane1``. Sign-off on release 1.1 gave
+247.9 ps of setup on its own extraction, against +203.4 ps here.

Hold
~~~~

The shift constraints also launch ``scan_enable`` from the mean port-register
arrival of hclk and of ck_pt, with a minimum input delay of 0. The hold check
that binds is the ck_pt launch into a ck_adc register, because ck_pt's port
registers are clocked well ahead of the ck_adc registers. hclk into ck_adc has
no hold check. STA on run R2's routed top after the shift ECO, in shift mode on
its extracted parasitics, gives the least delay that ``scan_enable`` must take
from the port:

.. list-table:: Hold requirement from the port, run R2's top
   :header-rows: 1

   * - Launch and capture
     - Launch at SS
     - Required at SS
     - Launch at FF
     - Required at FF
   * - ck_pt into ck_adc (the write enable of lane 1's reference SRAM)
     - 180.9 ps
     - 509.0 ps
     - 103.3 ps
     - 298.0 ps
   * - ck_pt into ck_adc, scan registers only
     - 180.9 ps
     - 507.4 ps
     - 103.3 ps
     - 268.9 ps
   * - hclk into ck_pt
     - 90.9 ps
     - 140.5 ps
     - 47.9 ps
     - 80.6 ps
   * - hclk into hclk
     - 90.9 ps
     - 37.3 ps
     - 47.9 ps
     - 15.6 ps

ck_adc's own launch is at 539.6 ps at SS and 296.6 ps at FF. ASAP7's cells
are 0.5 to 0.6 times as slow at FF, but the hold time and the 8 ps uncertainty
shrink less, so FF binds. The delay cells at the root give every load the
required delay by design, so no hold repair has to reach the net. The lanes'
loads follow their own trees of four levels, so they share the 10 delay cells
ahead of the root. The top's own loads are reached sooner and get 4 more on
their branch. In run N1 the earliest enable is reached 593.5 ps after the port
at SS and 318.8 ps at FF, and the worst hold slack from ``scan_enable`` is
+61.5 ps at FF, at a scan register of ``u_lane2``. Inside the lane,
the lane's own constraints launch ``scan_enable`` from its ck_adc mean alone,
which asks only for the lane tree's skew.

Timing repair
~~~~~~~~~~~~~

Every net and cell of the tree is set ``dont_touch``, and the tree's cell count
is kept in the database. Each later stage that reports timing (timing repair
behind the clock tree, the shift-mode hold repair, global route, the final
stage, both of the top's ECO stages and the timing checks after them)
follows the enable from the port. Every buffer or inverter on the way must be a
kept tree cell on a kept net, and the count must match, so a repair that added,
removed or freed a part of the tree stops the stage. The stage summaries give
``scan_enable_tree_cells``, 480 in the lane and 585 at the top at every stage
of run N1. ``make check-scan-enable-tree-spoiled`` frees one tree net of the
placed lane and checks that the report stops.

No repair reaches the tree, so hold from ``scan_enable`` is checked after the
shift-mode hold repair of each level, at SS and at FF, each corner in a session
of its own, and global route starts only when both are met.
``make check-scan-enable-hold-spoiled`` lets ``scan_enable`` arrive 300 ps
early in a copy of the lane's shift constraints and checks that the check
stops. The top's shift-mode ECO stops, naming the pin, when a hold miss lies
on a kept net other than those kept for the tight divided paths, since a
buffer there would change the tree (``make check-shift-eco-kept-net`` gives it
``scan_enable`` 300 ps early and checks that it stops on a tree net). After
the ECOs the final top is timed in both modes at SS and at FF, each corner in a
session of its own and shift mode at the tester's period, and any negative
slack stops ``make top-eco`` (``make check-final-timing-spoiled`` checks that
shift mode at FF fails with ``scan_enable`` 300 ps early).

Spare cells
===========

Both levels carry groups of spare cells from release 1.2 on, so that a later
fix can be made by changing metal alone on the placed base layers. The spare
cell stage places them after the scan stitch and before detailed placement.

Group
-----

Every group holds the cells below and a tie cell. Every input of the group is
tied low through that tie cell, and every output is left open. The logic cells
and the tie cell are kept from repair (dont_touch), so no later step removes,
resizes or buffers them. The register is left free, because the tree builder
stops on a register that it may not touch. No repair step changes a register
that has no load, and in run A1 every group of both levels was found whole in
every stage's database down to the final one.

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Count
     - Serves as
   * - ``INVx1``
     - 2
     - inverter, or the select inverter of a 2:1 mux
   * - ``NAND2x1``
     - 2
     - NAND, AND with an inverter, OR of inverted inputs
   * - ``NOR2x1``
     - 2
     - NOR, OR with an inverter, AND of inverted inputs
   * - ``AOI21x1``
     - 1
     - AND-OR-invert, such as a gated set or a synchronous reset
   * - ``OAI21x1``
     - 1
     - OR-AND-invert
   * - ``AO22x1``
     - 1
     - 2:1 mux
   * - ``SDFHx1``
     - 1
     - register
   * - ``TIELOx1``
     - 1
     - holds every input of the group low

The ASAP7 library has no 2:1 mux cell. The ``AO22x1`` with one of the group's
inverters on the select stands in for it (``Y = A1 S + B1 S'``). All spare cells
are RVT, the lowest leakage. A group is 4.482 um wide in one row, 1.21 um2.

Spare register
--------------

The design's registers are SDFH scan flops clocked from the clock trees, with
no asynchronous reset (see Resets). A spare register is the same cell, so a
change wires it as the RTL's own registers are built:

- Clock: its ``CLK`` is moved from the tie cell to the nearest leaf net of the
  clock it needs (in the lane ck_adc or ck_d2, at the top any of the five).
  One more sink on a leaf net adds a few fF and a few ps to that leaf, well
  inside the skew limit of 100 ps.
- Reset: the reset is synchronous, so it is one more input of the logic in
  front of ``D``. One spare gate (an ``AOI21`` or a ``NOR2``) takes the
  domain's reset signal from the nearest register that already uses it.
- Output: the cell has only ``QN``. The gate in front of ``D`` or behind
  ``QN`` absorbs the inversion.
- Scan: ``SE`` and ``SI`` stay on the tie cell, so the register captures
  ``D`` in shift too and is on no chain. Where test coverage of it is wanted,
  ``SE`` can join the nearest ``scan_enable`` net and the register can be
  spliced into a chain by metal, and the shift simulation then checks the
  new length.

Spread
------

A change connects existing pins to a spare cell, so each new net runs from the
changed logic to a group. The spare gates are the weakest of their kind. At
the slow corner a ``NAND2x1`` slows by about 6.4 ps per fF of load, and a
routed wire adds about 0.17 fF per um, so a 15 um net adds about 17 ps, one
gate delay. In release 1.1's routed lane, 95% of the 50,914 signal nets are
shorter than 14.7 um. The plan therefore keeps every cell of either level
within 15 um of the centre of a group (Manhattan distance), and no net of a
change needs to be longer.

The groups stand on a square lattice. On a lattice of pitch ``p`` no point is
farther than ``p`` from the nearest lattice point, and only the corners of a
lattice cell are that far.
A group lands on the free row stretch nearest its lattice point, which can be
up to about a row and a site away, so ``p`` must stay a little under 15 um.
The pitch is a whole fraction of the lane pitch, so that the top's lattice,
anchored on ``u_lane0``'s origin, runs on through every lane copy at the same
places, and the channels and the strip above the lanes get groups on the same
grid as the lanes' own:

``p = 117.936 / 9 = 13.104 um``

One eighth of the lane pitch (14.742 um) would leave no room for the step to
a free row. In the lane, the lattice points with their centre in the core make
8 x 8 groups. At the top, a lattice cell gets a group if some of the top's own
logic lies in it or in one of its eight neighbours after global placement. The
neighbours count because repair puts buffers beside the logic, along the SRAM
edges and across the gaps between clusters. With groups only where the logic
was, 59 placed cells (mostly such buffers) were up to 24.5 um from a group. The
group goes on the top's own rows within the lattice cell, clear of the lanes,
the SRAMs and their halos, and nearest its centre. A lattice cell that lies
wholly in an SRAM or a lane gets none. The port register fences in the margins
take groups too, since those registers have no other rows near them.

The spare cell script finds these places by query. It bins the level's cells
by lattice cell, takes every row in the lattice cell with its fixed cells and
hard blockages, and places the group on the free stretch nearest the lattice
point. The groups are fixed in place (FIRM), because a metal-only change
relies on their places.

.. list-table:: Spare cells after detailed placement, run A1
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Share of the level's cells
     - Farthest cell from a group
   * - ``tumaco_lane``, placed
     - 64
     - 704
     - 1.68% of 41,909
     - 13.2 um
   * - ``tumaco_lin``, own cells, placed
     - 304
     - 3,344
     - 10.06% of 33,246
     - 13.0 um

The share at the top is larger because the top's own logic is spread thinly
over about 46,900 um2 of free rows at about 10% utilization, so the reach, not
the cell count, sets the number of groups. In the lane the spares take 77.4 um2,
0.72% of the core, and the lane placed at 60.5% and routed at 63.4% (fill
excluded) in run A1, inside the floorplan check's 55% to 64%.

Size of a change
----------------

The candidate for the first metal-only change on release 1.2's layout is the
ABORT window of design review row R20. An ABORT served in the last periods of
a TRAIN or PROFILE_LOAD can still load the delay or apply the coefficients,
because ``correction_load`` and ``abs_request`` are not gated by it (see
Busy and done bits in the ports and registers description). The fix holds the served ABORT
for one more ck_d4 period and gates both requests and the apply with it. The
count below is taken from the RTL by hand, not from synthesis, and the exact
windows that the change closes must be checked in the testbench before it is
made.

.. list-table:: Estimated cells for the R20 change at the top
   :header-rows: 1

   * - Part
     - Place
     - Cells
   * - ABORT held for one more period, cleared by reset
     - register bank
     - 1 register, 1 ``NOR2``, 1 ``AOI21``, 1 ``INV``
   * - ``correction_load`` gated
     - delay control
     - 1 ``NAND2``, 1 ``INV``
   * - ``abs_request`` gated
     - delay control
     - 1 ``NOR2``, 1 ``INV``
   * - coefficient apply gated
     - profile loader
     - 1 ``NAND2``, 1 ``INV``
   * - Total
     -
     - 1 register, 9 gates (4 ``INV``, 2 ``NAND2``, 2 ``NOR2``, 1 ``AOI21``)

The change touches three places, and each part fits one group: the largest,
the held ABORT, takes the register, one NOR2, the AOI21 and one inverter of
the group nearest the register bank. The inverters are the only kind of which
the change needs more than a group holds, and the parts in the delay control
can draw on two groups, which lie 13.104 um apart. A change of the same size in
the lane fits the same way, since the lane holds 64 groups on the same lattice.
A change that needs more than one register or two inverters in one place takes
them from the next group, at most about 13 um further.

Checks
------

The floor plan check holds the spare cells on the layout after the spares
stage in CI (``make ci-flow``) and on the placed layout (``make lane-check``,
``make top-check``):

.. list-table:: Spare cell checks
   :header-rows: 1

   * - Check
     - Holds
   * - ``spare_mix``
     - at least one group, and every group has exactly the planned cells
   * - ``spare_groups``
     - every group's cells abut in one row, and the group is exactly as wide
       as the planned cells (4.482 um)
   * - ``spare_share``
     - spare cells between 1% and 3% of the lane's cells, and between 5% and
       15% of the top's own
   * - ``spare_ties``
     - every spare input on its group's tie cell, every output open, and no
       other cell on the tie net
   * - ``spare_spread``
     - every cell of the level within 15 um of the centre of a whole group

The scan checks leave spare registers out of the chains and of the
``scan_enable`` count. ``make check-spares-missing`` runs the check on the
stitched lane, which has no spares yet, and passes only if the check fails
there with ``spare_mix``, ``spare_share`` and ``spare_spread``.
``make check-spare-groups-split`` moves one group's register 30 um away on a
copy of the placed lane, and passes only if ``spare_groups`` fails there.
``spare_spread`` alone passes such a group, since the middle of its cells still
lies near the logic. The netlist with spares is proved equal to the RTL in CI,
as the spare cells drive nothing.

A spare register is unclocked until a change wires it, so the flat timing and
hand-off timing checks leave spare register clock pins out of the unclocked
pins that they fail on. Any other unclocked pin still fails them.

Sign-off
--------

On run A1's routed lane, sign-off's structure, crossings, equiv and rtl checks
passed with the spares in place before either configuration named them. The
spares drive nothing, so no compare point, loop or crossing reaches them. Both
levels' sign-off configurations still list them as an inserted item with its
reason. The item holds only the spare registers' scan enables at 0, which
their tie cells already do, so it narrows no check. Its
constrained check also passed on the same lane, so it takes the unclocked
spare registers as they are.


Vt and utilization targets
==========================

The leakage budget sets the SLVT limit, which applies to the final netlist.
Synthesis may use RVT, LVT and SLVT. Repair during placement changes the
threshold of many cells, so the share is measured again after each stage.

.. list-table:: Vt and utilization
   :header-rows: 1

   * - Figure
     - Target
     - First full synthesis
     - Placed
   * - SLVT cells, lane
     - at most 32%
     - 12.1% (4,743 of 39,126)
     - 11.6% (4,769 of 41,091)
   * - SLVT cells, top's own
     - at most 32%
     - 1.7% (342 of 19,551)
     - 14.7% (3,903 of 26,508)
   * - SLVT cells, whole block
     - at most 32%
     - 11.0%
     - 12.0%
   * - Lane utilization
     - 58% at the floorplan
     - 57.7%, with the scan swap
     - 59.7%
   * - Lane utilization with spare cells (run A1)
     - 58% at the floorplan
     - 57.7%, with the scan swap
     - 60.5%, and 63.4% routed without fill
   * - Top utilization
     - whatever the outline leaves
     -
     - about 8% of the 46,900 um2 left free

The floorplan check holds the lane's utilization setting at 58% and its placed
utilization between 55% and 64%. No project check holds the SLVT share yet. The
placement report counts it at every run.
