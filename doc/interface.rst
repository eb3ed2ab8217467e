================================
tumaco-lin ports and registers
================================

``tumaco_lin`` takes one converter's samples on its west edge, four per ck_adc
cycle, corrects them in four lanes and returns them on its east edge. Software
loads coefficient profiles and training references, reads captures and starts
the training over an AHB-Lite port on the north edge. The down-converter's bus
crosses the block on a separate pass-through.

This page gives what you can observe at the ports of ``tumaco_lin`` and of its
lane partition ``tumaco_lane``, and what each register and command does, fully
enough to build a testbench from. The arithmetic inside a lane is in the lane
datapath description and the Newton step in the estimator description. It
describes release 1.3, and says where releases 1.0 and 1.1 differ. Release
1.2 differs from it only at the faults that the release notes list.

In this description a frame is the four samples of one ck_adc cycle. Edges are
ck_adc rising edges unless a clock is named, and "cycle ``t``" is the ck_adc
cycle that follows edge ``t``.


Top ports
=========

.. list-table:: Ports of ``tumaco_lin``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``ck_adc``
     - in
     - 1
     -
     - west
     - converter clock, 1062.5 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - reset of the ck_adc family, active low, synchronized inside
   * - ``adc_data``
     - in
     - 48
     - ck_adc
     - west
     - raw frame. Lane ``l``'s sample is ``[12l+11:12l]``, 12-bit two's
       complement
   * - ``adc_valid``
     - in
     - 1
     - ck_adc
     - west
     - the frame on ``adc_data`` is valid
   * - ``out_data``
     - out
     - 64
     - ck_adc
     - east
     - corrected frame. Lane ``l``'s sample is ``[16l+15:16l]``, 16-bit two's
       complement with LSB = raw LSB / 16
   * - ``out_valid``
     - out
     - 1
     - ck_adc
     - east
     - ``out_data`` carries a frame
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB clock, up to 250 MHz with no lower limit, asynchronous to ck_adc
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - north
     - AHB reset, active low, synchronized inside
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - north
     - AHB-Lite slave outputs, each driven by a register
   * - ``ck_pt``
     - in
     - 1
     -
     - south
     - pass-through clock, 1062.5 MHz, asynchronous
   * - ``pt_in``
     - in
     - 256
     - ck_pt
     - south
     - pass-through input
   * - ``pt_out``
     - out
     - 256
     - ck_pt
     - north
     - ``pt_in`` delayed by two ck_pt edges
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - 1 selects ck_adc for every divided clock and holds test controls
   * - ``scan_enable``
     - in
     - 1
     - shift clocks
     - north
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 56
     -
     - north
     - chains ``[12l+11:12l]`` are lane ``l``'s, ``[53:48]`` the top's ck_adc
       family, ``[54]`` hclk and ``[55]`` ck_pt. ``scan_out`` is tied low in
       the RTL, and the chains are stitched after synthesis

Port budgets count from the mean clock arrival at the block's port registers,
which the constraints model as a virtual clock carrying the balanced insertion
of the neighbouring channels. The 470 ps output budget on ``out_*`` is therefore
measured from that mean arrival at the east output registers and not from the
``ck_adc`` pin.

The pass-through has no reset and no relation to any other port. ``pt_out`` is
``pt_in`` as sampled two ck_pt edges earlier, and it is unknown for the first
two edges after power-up.


Clocks and resets
=================

Divider count and phases
------------------------

The top keeps a 2-bit divider count ``c`` on ck_adc. It advances by one on every
edge outside the ``rst_n`` hold below, and runs through the soft reset. ck_d2 is
high while ``c`` is even and ck_d4 is high while ``c`` is 2 or 3, so ck_d2 and
ck_d4 both rise at the edge at which ``c`` becomes 2, and every ck_d4 rising
edge is also a ck_d2 and a ck_adc rising edge.

The edge at which ``c`` becomes 2 is called the capture edge. A register on
ck_adc that takes ck_d4 data is enabled only in the cycle before it (``c`` = 1),
so it samples the data at the same instant as a ck_d4 register would. Every
ck_d4 output of the top into a lane (``ref_*``, ``coef_*``, ``dly_*``) is held
for a whole ck_d4 period and is taken by the lanes at the capture edge that ends
that period. A delay load or a coefficient apply takes effect at that capture
edge, in the same cycle in all lanes and in the top.

The count is held at 0 while the synchronized ``rst_n`` is low and for four
cycles after it rises, then runs on. ck_d2 and ck_d4 stop during the hold. A
hold at 0 can only lengthen a period of ck_d2 or ck_d4, even for a one-cycle
pulse on ``rst_n``. The soft reset and ``hresetn`` never touch the count.

In the ``shift`` mode (``scan_mode`` = 1) every divided clock is ck_adc through
the clock mux of its divider.

Reset sequence
--------------

``rst_n`` is synchronized to ck_adc by two flops. The reset sequencer asserts
the family reset of ck_adc, ck_d2 and ck_d4 while the count is held or the
synchronized soft reset is set, so it begins at the third ck_adc edge that
samples ``rst_n`` low. After both have ended it counts eight more cycles and
then releases the family reset so that the first edge that sees it released is
a capture edge. That edge is called the release edge. The dividers run for at
least eight cycles under the family reset before it, so every ck_d2 and ck_d4
register sees at least two of its clock edges in reset. Every register of the
ck_adc family, in the top and in the lanes, leaves reset at the release edge,
and the dividers are in phase across the lanes from then on.

After ``rst_n`` the count restarts at a fixed edge, so the release edge is the
15th edge after the first edge that samples ``rst_n`` high. A rise of ``rst_n``
close to an edge can take one edge more through the synchronizer, so a
testbench should find the release edge from ``out_valid`` (see below) rather
than from the pin.

The input register takes its first frame at the release edge. If ``adc_valid``
is high from the release edge on, ``out_valid`` first rises in cycle 20 after
it, and that frame is the one taken at the release edge. No frame presented at
or after the release edge is lost.

Domains and their resets
------------------------

.. list-table:: What each reset does on its own
   :header-rows: 1

   * - Reset
     - ck_adc, ck_d2 and ck_d4 logic
     - AHB port
     - Divider count
   * - ``rst_n`` low, ``hresetn`` high
     - reset as above. ``out_valid`` is low. Capture, training, profile load
       and the estimator stop, every register returns to its reset value, the
       delay returns to ``F`` = 0 and drift 0, and the counters clear. The
       SRAM contents are kept
     - READY clears at the third hclk edge after the family reset begins
       (the third or fourth after ``rst_n`` falls), unless the port has not
       yet seen the previous release (see below). Every
       access to an SRAM or a ck_d4 register, one in flight included, ends with
       ERROR and starts no request while READY is clear. READY sets again
       as after a soft reset, but never before the port has reported that it
       saw READY clear (see below)
     - held at 0 while the synchronized ``rst_n`` is low and for four cycles
       after, then runs
   * - soft reset (write 1 to SOFT_RESET)
     - as for ``rst_n``
     - READY clears at the end of the write's data phase and sets again at the
       third hclk edge that samples the family reset released, which is the
       second to fourth hclk edge after the release edge
     - untouched
   * - ``hresetn`` low, ``rst_n`` high
     - runs on. A capture, training, profile load or delay load in progress
       completes. The ck_d4 end of the AHB handshake is cleared
     - every hclk register returns to its reset value. From the third hclk
       edge that samples ``hresetn`` low until it rises, ``ahb_hreadyout`` is
       high and ``ahb_hresp`` is OKAY
     - untouched
   * - pass-through
     - has no reset
     -
     -

READY (bit 0 of HSTATUS) follows a port release from the reset sequencer
through a two-flop synchronizer and one more register, and a soft reset write
clears it at once. ``hresetn`` does not change it. The sequencer withdraws the
release when a family reset begins and raises it again at the release edge,
provided that the port has reported by then, through a two-flop synchronizer of
its own, that it has seen the release withdrawn with READY clear and no request
pending. The port reports this at the hclk edge after READY clears, or one
edge later when a request was waiting. After a short ``rst_n``, or at a slow
hclk, the report can come after the release edge. The release then follows at
the third ck_adc edge that samples the report, and READY sets at the third
hclk edge after that. The ck_d4 end of the handshake stays in reset until the
release is raised, so a request that the port raised before READY cleared is
never served, and no access is left waiting.

If a family reset begins before the port has seen the previous release, the
sequencer withdraws the release only once the port has reported seeing it. READY
can then set for a few hclk cycles before it clears, and every access to an
SRAM or a ck_d4 register in that time ends with ERROR and has no effect.

The ck_adc family leaves reset whether or not hclk runs, but READY needs hclk
running and ``hresetn`` high to set. While ``hresetn`` is low the port reports
itself active, so after a family reset the release stays withdrawn until the
port is out of reset. hclk can run at any frequency up to 250 MHz, and these
rules hold at every such frequency and for every legal reset length.

No port accepts a transfer while the logic behind it is in reset: while READY
is clear, every access to an SRAM or a ck_d4 register ends with ERROR and has
no effect, and only the hclk registers answer.
The lanes and the top's port registers leave reset at the same edge, so the
sample path never takes a frame that the logic behind it ignores.

A transfer that is on the bus when ``hresetn`` is asserted is abandoned. If it
was a write to an SRAM or a ck_d4 register, it either takes effect in full or
not at all. An SRAM word is never partly written. The port takes the write data
at the first edge of the data phase and raises the request no earlier than two
edges later, when the synchronized ``hresetn`` shows that ``hresetn`` was still
high at that edge. A write therefore never carries data that the master drove
after ``hresetn`` fell.

``hresetn`` reaches the port through a two-flop synchronizer, so the port stays
in reset for two hclk edges after ``hresetn`` rises. It still takes a transfer
whose address phase is at either of these edges, because a master drives IDLE
while ``hresetn`` is low and such a transfer can only be the first one after
the reset. The first access after ``hresetn`` is therefore accepted at the
first hclk edge that samples ``hresetn`` high, or at any later edge. An access
to an hclk register is served at once. An access to an SRAM or a ck_d4 register
raises its request no earlier than the 13th hclk edge that samples ``hresetn``
high, when both ends of the handshake are clear, and waits up to 11 hclk cycles
longer than usual.

``rst_n`` must be held low for at least two ck_adc cycles, and ``hresetn`` for
at least two hclk cycles.


Sample path
===========

The top registers ``adc_data`` and ``adc_valid`` at the west edge and sends the
whole frame to all four lanes. Each lane returns its corrected sample, and the
top registers the four of them with ``out_valid`` at the east edge. A frame taken
by the input register at edge ``t`` leaves the output register after edge
``t + 20`` when the delay is zero.

With drift 0 the output is valid in every cycle, so the block delivers 4,000
samples per 1,000 ck_adc cycles.

Reference-grid frames
---------------------

Output frames are numbered on the reference grid by ``m``. At zero delay, frame
``m`` is the input frame taken ``m`` edges after the release edge, so the frame
taken at the release edge has ``m`` = 0. The top keeps ``m`` as a 16-bit count
that follows the rules below. Its low 10 bits index the training reference.

Each lane keeps the frame accumulator ``F`` in [0, 4) and the drift. The top
keeps an identical copy, which it uses to time windows and loads. In each cycle
``F_cand = F + 4*drift`` is formed for the next frame, and exactly one of these
applies:

.. list-table:: Accumulator rules
   :header-rows: 1

   * - Condition
     - Frame produced
     - New ``F``
     - Status
   * - 0 <= ``F_cand`` < 4
     - ``m+1``
     - ``F_cand``
     -
   * - ``F_cand`` >= 4 (skip)
     - ``m+2``. Frame ``m+1`` is never output
     - ``F_cand - 4 + 4*drift``
     - ``stat_skip``, SKIPS counter
   * - ``F_cand`` < 0 (hold)
     - none in this cycle, ``out_valid`` low. The next cycle produces ``m+1``
       with ``F = F_cand + 4`` and no further step
     - ``F_cand + 4``
     - ``stat_hold``, HOLDS counter

The frame that the accumulator produces at edge ``t`` leaves the output register
after edge ``t + 11``. ``F`` and drift are signed fixed-point values with an
LSB of 2^-32 sample (``F`` in 36 bits, drift in 24 bits).

A delay load applies to the frame that the accumulator produces at the capture
edge that ends the load's ck_d4 period (the load frame). ``dly_drift`` replaces
the drift before the step. An absolute load (``dly_abs`` = 1) sets ``F`` of the
load frame to ``dly_value`` and counts nothing. A correction (``dly_abs`` = 0)
forms ``F_cand = F + 4*drift_new + dly_value`` for the load frame, and the skip
and hold rules above apply to it. When a load meets the cycle after a hold, the
pending frame is produced with ``F = dly_value`` for an absolute load, or with
``F + dly_value`` and no drift step, then wrapped by the same rules, for a
correction. The top never places a correction there.

Status counters
---------------

For each lane the top counts the lane's ``stat_skip``, ``stat_hold`` and
``stat_sat`` pulses in 16-bit counters that stop at 65,535. All lanes skip and
hold in the same cycles, so the SKIPS and HOLDS counters of the four lanes are
equal. SATS counts cycles in which that lane's corrected sample was saturated.
The counters clear at reset and with the COUNTER_CLEAR command.


Lane ports
==========

All lane ports are on the lane's north edge. Every lane port is driven by a
register on one side and taken by a register on the other, with only buffers in
between at the top. The top ties ``lane_index`` to 0, 1, 2 and 3 for
``u_lane0`` to ``u_lane3``, west to east.

.. list-table:: Ports of ``tumaco_lane``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``ck_adc``
     - in
     - 1
     -
     - lane clock. The lane builds its own ck_d2
   * - ``rst_n``
     - in
     - 1
     - ck_adc
     - synchronous reset, active low, from a top register. It rises in the
       cycle before the release edge
   * - ``div_phase``
     - in
     - 2
     - ck_adc
     - equal to the top's count ``c`` in every cycle. A lane divider register
       that takes ``div_phase[0]`` at each edge rises with the top's ck_d2,
       and a lane register enabled while ``div_phase`` = 1 samples at the
       capture edge
   * - ``lane_index``
     - in
     - 2
     - static
     - tied at the top
   * - ``scan_mode``, ``scan_enable``
     - in
     - 1 each
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     -
     - lane chains, ``scan_out`` tied low in the RTL
   * - ``frame_data``, ``frame_valid``
     - in
     - 48, 1
     - ck_adc
     - the input register's frame, all four phases
   * - ``hist_out``
     - out
     - 16
     - ck_adc
     - this lane's linearized sample
   * - ``hist_in``
     - in
     - 48
     - ck_adc
     - ``[16k+15:16k]`` is ``hist_out`` of lane ``(lane_index+1+k) mod 4``,
       ``k`` = 0 to 2
   * - ``cor_data``, ``cor_valid``
     - out
     - 16, 1
     - ck_adc
     - corrected sample. The top uses ``cor_valid`` of ``u_lane0`` as
       ``out_valid``
   * - ``ref_data``
     - in
     - 64
     - ck_d4 data
     - four 16-bit reference samples, sample 0 at ``[15:0]``
   * - ``ref_valid``
     - in
     - 1
     - ck_d4 data
     - the word belongs to a training window
   * - ``coef_data``, ``coef_addr``, ``coef_wr``
     - in
     - 64, 4, 1
     - ck_d4 data
     - one 64-bit profile slice and its index, written into the shadow bank
   * - ``coef_apply``
     - in
     - 1
     - ck_d4 data
     - copy the shadow bank to the active bank
   * - ``dly_value``, ``dly_drift``, ``dly_abs``, ``dly_load``
     - in
     - 36, 24, 1, 1
     - ck_d4 data
     - delay load (see the accumulator rules)
   * - ``est_valid``
     - out
     - 1
     - ck_d2
     - the ``est_*`` terms are valid in this ck_d2 cycle
   * - ``est_eg_sum``, ``est_eg_last``
     - out
     - 29, 28
     - ck_d2
     - sum of the two ``e*g`` terms of the ck_d2 cycle, and the later one
   * - ``est_q_sum``, ``est_q_last``
     - out
     - 29, 28
     - ck_d2
     - the same for ``q = g*g + e*h``
   * - ``stat_skip``, ``stat_hold``, ``stat_sat``
     - out
     - 1 each
     - ck_adc
     - one-cycle pulses

The ck_d4 data ports change only at ck_d4 rising edges. A lane takes them at the
capture edge that ends the period, into ck_adc registers enabled while
``div_phase`` = 1. The top holds ``coef_wr``, ``coef_apply`` and ``dly_load``
high for exactly one ck_d4 period per event, so each event is taken once.

A ``ref_data`` word taken at capture edge ``t`` carries the references of the
four frames that the accumulator produces at edges ``t`` to ``t + 3``, sample
``s`` for edge ``t + s``. The lane carries each reference down its pipeline
with its frame. Training windows contain no skip or hold, so these are four
consecutive frames.

A coefficient apply taken at capture edge ``t`` switches the postdistorter for
input frames taken by the top's input register at edge ``t`` and later, and the
Farrow coefficients for frames that the accumulator produces at edge ``t + 9``
and later. Frames before these use the previous profile in every stage.


AHB-Lite port
=============

The port is a 32-bit AHB-Lite slave on hclk. A transfer starts when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY
transfers get a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so
INCR and WRAP bursts work beat by beat, each beat being a transfer of its own.
Byte order is little-endian throughout, including inside the wide SRAM words.

Transfers to the hclk registers complete with no wait state. Transfers to an
SRAM or a ck_d4 register pass through a request and acknowledge handshake into
ck_d4 and take wait states, at most 12 at 250 MHz. ERROR is the usual
two-cycle response: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both
high.

.. list-table:: Transfers that end with ERROR and have no effect
   :header-rows: 1

   * - Case
     - Decided
   * - address in no region of the memory map
     - in the address phase
   * - ``ahb_hsize`` above 2 (wider than 32 bits), a halfword at an odd
       address, or a word at an address that is not a multiple of 4
     - in the address phase
   * - a byte or halfword access to any register
     - in the address phase
   * - an SRAM or ck_d4 register access while READY is clear, or when READY
       clears while the access waits
     - in the data phase
   * - an SRAM access while the datapath owns that SRAM (see Commands)
     - in ck_d4, when the request is taken
   * - a CMD write that is refused (see Commands)
     - in ck_d4, when the request is taken

A write to a read-only register has no effect and gets OKAY. Reads of write-only
bits return 0.

SRAM accesses
-------------

The SRAMs have no write mask, so every AHB write into an SRAM is a read of the
whole word, a merge of the written bytes selected by ``ahb_hsize`` and
``ahb_haddr[1:0]``, and a write of the whole word, all in one request. Bytes of
the word that the transfer does not address keep their value. Reads return the
addressed 32 bits of the word.

Memory map
==========

.. list-table:: Memory map
   :header-rows: 1

   * - Address
     - Region
     - Word size
     - Clock behind it
   * - 0x0000 + 0x1000*l to 0x0FFF + 0x1000*l
     - capture SRAM of lane ``l``, 256 words
     - 16 bytes
     - ck_d4
   * - 0x4000 + 0x800*l to 0x47FF + 0x800*l
     - reference SRAM of lane ``l``, 256 words
     - 8 bytes
     - ck_d4
   * - 0x6000 to 0x67FF
     - profile SRAM, 64 words
     - 32 bytes
     - ck_d4
   * - 0x7000 to 0x700B
     - hclk registers
     - 4 bytes
     - hclk
   * - 0x7100 to 0x714B, 0x7180 to 0x71BB
     - ck_d4 registers. The fourth word of each lane's counter group
       (0x718C + 0x10*l) is not mapped
     - 4 bytes
     - ck_d4

Word ``w`` of an SRAM region starts at the region's base plus ``w`` times the
word size, and its byte ``b`` holds bits ``[8b+7:8b]`` of the word.

Registers
=========

Every register holds its reset value after a reset of the domain named in the
table. Unused bits read 0. Signed fields are sign-extended to 32 bits on read.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Fields
   * - 0x7000
     - ID
     - RO
     - 0x7475_0104
     - hclk
     - ``[31:16]`` block code 0x7475, ``[15:8]`` major version 0x01,
       ``[7:0]`` revision. The register reads 0x7475_0104 in release 1.4,
       0x7475_0103 in release 1.3, 0x7475_0102 in release 1.2 and
       0x7475_0100 in releases 1.0 and 1.1 (see Release identification)
   * - 0x7004
     - SOFT_RESET
     - RW
     - 0
     - ``hresetn``
     - bit 0: write 1 to start a soft reset of the ck_adc family. The port
       sends it two hclk edges after the write's data phase. Reads 1 from the
       write until the family has entered reset, and 0 while the family is in
       reset, also right after a write made then. A write made after the
       release edge but before READY has set again can read 0 before its soft
       reset begins. Writing 0 has no effect
   * - 0x7008
     - HSTATUS
     - RO
     - 0
     - family
     - bit 0 READY: the datapath accepts accesses. ``hresetn`` does not
       change it
   * - 0x7100
     - CMD
     - WO
     -
     - family
     - bit 0 CAPTURE, bit 1 TRAIN, bit 2 PROFILE_LOAD, bit 3 DELAY_LOAD,
       bit 4 COUNTER_CLEAR, bit 5 ABORT
   * - 0x7104
     - STATUS
     - RO, W1C
     - 0
     - family
     - live: bit 0 CAPTURE_BUSY, 1 TRAIN_BUSY, 2 PROFILE_BUSY (see Busy and
       done bits), 3 WAITING (a capture or training waits for its start
       frame), 4 SOLVING.
       Sticky, cleared by writing 1: bit 8 CAPTURE_DONE, 9 TRAIN_DONE,
       10 PROFILE_DONE, 11 DELAY_DONE, 16 DRIFT_REFUSED, 17 SINGULAR,
       18 CLAMPED (a correction that was sent was limited, see Training),
       19 CORRECTED
   * - 0x7108
     - PROFILE
     - RW
     - 0
     - family
     - ``[3:0]`` profile number for PROFILE_LOAD, 0 to 11
   * - 0x710C
     - DRIFT
     - RW
     - 0
     - family
     - ``[23:0]`` drift for DELAY_LOAD, signed, LSB 2^-32
   * - 0x7110
     - DELAY_F_LO
     - RW
     - 0
     - family
     - ``F[31:0]`` for DELAY_LOAD
   * - 0x7114
     - DELAY_F_HI
     - RW
     - 0
     - family
     - ``[1:0]`` = ``F[33:32]`` for DELAY_LOAD, so that ``F`` < 4
   * - 0x7118
     - REF_PHASE
     - RW
     - 0
     - family
     - ``[9:0]`` reference address of frame ``m`` = 0
   * - 0x711C
     - TRAIN_M0
     - RO
     - 0
     - family
     - ``[15:0]`` ``m`` of the first frame of the last training window
   * - 0x7120
     - LOAD_FRAMES
     - RO
     - 0
     - family
     - ``[15:0]`` ``m_L - m0`` of the last correction that was sent, frames
       from the window's first frame to the load frame
   * - 0x7124
     - EST_EPS_LO
     - RO
     - 0
     - family
     - ``d_eps[31:0]`` of the last Newton step, LSB 2^-32 sample
   * - 0x7128
     - EST_EPS_HI
     - RO
     - 0
     - family
     - ``d_eps[39:32]``, signed
   * - 0x712C
     - EST_DRIFT
     - RO
     - 0
     - family
     - ``d_drift``, 24 bits signed, LSB 2^-32
   * - 0x7130
     - CAPTURE_M0
     - RO
     - 0
     - family
     - ``[15:0]`` ``m`` of the first corrected frame of the last capture
   * - 0x7134
     - FRAME
     - RO
     - 0xFFF6
     - family
     - ``[15:0]`` the top's ``m`` when the register is read
   * - 0x7138
     - F_NOW_LO
     - RO
     - 0
     - family
     - the top's ``F[31:0]`` when read
   * - 0x713C
     - F_NOW_HI
     - RO
     - 0
     - family
     - the top's ``F[35:32]``, signed
   * - 0x7140
     - DRIFT_NOW
     - RO
     - 0
     - family
     - the drift in force, 24 bits signed
   * - 0x7144
     - LOAD_M
     - RO
     - 0
     - family
     - ``[15:0]`` ``m`` of the load frame of the last delay load of any kind
   * - 0x7148
     - APPLY_M
     - RO
     - 0
     - family
     - ``[15:0]`` ``m`` of the frame that the accumulator produced at the
       capture edge of the last coefficient apply. At a hold edge, the frame
       that the next cycle produces
   * - 0x7180 + 0x10*l
     - SKIPS_l
     - RO
     - 0
     - family
     - ``[15:0]`` skips counted in lane ``l``
   * - 0x7184 + 0x10*l
     - HOLDS_l
     - RO
     - 0
     - family
     - ``[15:0]`` holds counted in lane ``l``
   * - 0x7188 + 0x10*l
     - SATS_l
     - RO
     - 0
     - family
     - ``[15:0]`` saturated outputs counted in lane ``l``

"family" means the ck_adc-family reset, from ``rst_n`` or the soft reset. The
reset value of FRAME is the count before the release edge. FRAME, F_NOW and
DRIFT_NOW are sampled in the ck_d4 cycle that serves the read, so they are a
snapshot of a moving value.

Release identification
----------------------

Read ID to tell the releases apart. Its revision field is the only field that
changes between them.

.. list-table:: ID by release
   :header-rows: 1

   * - Release
     - ID
     - Revision field
   * - 1.0
     - 0x7475_0100
     - 0x00
   * - 1.1
     - 0x7475_0100
     - 0x00
   * - 1.2
     - 0x7475_0102
     - 0x02
   * - 1.3
     - 0x7475_0103
     - 0x03
   * - 1.4
     - 0x7475_0104
     - 0x04

Releases 1.0 and 1.1 read the same ID. If software must tell them apart, it
can do so only by their behaviour, for example by the STATUS rule in Busy and
done bits. Software that serves both should rather wait for the done bit,
which works on each. Each bit of the revision field comes from a cell that can
be changed in metal alone, so a later metal-only revision reads its own value
(0x04 for release 1.4).

Memories
========

Capture SRAMs
-------------

Each capture SRAM holds 1,024 cycles of one lane as 256 words of four entries.
Entry ``j`` of word ``w`` is bits ``[32j+31:32j]``. Its low half is the raw
sample that the input register took in that cycle, sign-extended to 16 bits, and
its high half is the corrected sample that the output register held in the same
cycle. Entry ``j`` of word ``w`` belongs to cycle ``4w + j`` of the capture. Its
corrected sample is reference frame ``CAPTURE_M0 + 4w + j``, and at zero delay
its raw sample is 20 frames later than that.

Reference SRAMs
---------------

Each reference SRAM holds 1,024 reference samples of one lane, 16-bit two's
complement with the LSB of the corrected samples. Address ``i`` is bits
``[16(i mod 4)+15 : 16(i mod 4)]`` of word ``floor(i/4)``. The reference for
frame ``m`` of lane ``l`` is address ``(m + REF_PHASE) mod 1024`` of lane
``l``'s reference SRAM. The training signal is periodic with 1,024 frames, so
this holds for every window.

Profile SRAM
------------

The profile SRAM holds 12 profiles of five 256-bit words. Profile ``p`` occupies
words ``5p`` to ``5p+4``. Words 60 to 63 are not used. Each field below is a
16-bit two's complement number at ``[16k+15:16k]`` unless stated.

.. list-table:: Profile words
   :header-rows: 1

   * - Word
     - Fields
   * - 0
     - ``k`` = 0 to 4: linear taps ``a0`` to ``a4``. ``k`` = 5 to 12: modulus
       taps ``m(i,j)`` at ``k = 5 + 2i + j`` (branch ``i`` = 0 to 3, tap
       ``j`` = 0 to 1). ``k`` = 13 to 15: ReLU taps ``r(0,0)``, ``r(0,1)``,
       ``r(1,0)``
   * - 1
     - ``k`` = 0 to 4: ReLU taps ``r(1,1)``, ``r(2,0)``, ``r(2,1)``,
       ``r(3,0)``, ``r(3,1)``. ``k`` = 5 to 8: modulus biases ``bm0`` to
       ``bm3``. ``k`` = 9 to 12: ReLU biases ``br0`` to ``br3`` (12-bit values
       sign-extended to 16). ``k`` = 13 to 15: zero
   * - 2 and 3
     - Farrow coefficients ``c(k,t)`` for subfilter ``k`` = 0 to 3 and tap
       ``t`` = 0 to 5 at field ``6k + t``. Word 2 holds fields 0 to 15, word 3
       fields 16 to 23 at its ``k`` = 0 to 7, the rest zero. Taps at or above
       ``FARROW_TAPS`` are ignored
   * - 4
     - ``[33:0]``: initial ``F``, unsigned, LSB 2^-32 (bits ``[35:34]`` are
       ignored). ``[87:64]``: initial drift, signed, LSB 2^-32. Bit 255: load
       this delay at the apply. Other bits are ignored. Word 4 is never sent
       to the lanes

Coefficients are signed with an LSB of 2^-14. Words 0 to 3 reach the lanes as
16 slices of 64 bits. Slice ``s`` is bits ``[64(s mod 4)+63 : 64(s mod 4)]`` of
word ``floor(s/4)``, sent with ``coef_addr`` = ``s``.

Commands
========

You start a command by writing CMD. The write is served in ck_d4, and the
command starts in the ck_d4 cycle that serves it. CAPTURE, TRAIN, PROFILE_LOAD
and DELAY_LOAD run one at a time. COUNTER_CLEAR and ABORT are taken while
another command runs. The CMD write gets ERROR and has no effect if it sets
more than one of bits 0, 1, 2, 3 and 5, if it starts a command while another
command's steps are still running (see Busy and done bits), or if it sets
PROFILE_LOAD while PROFILE is above 11. COUNTER_CLEAR may be written alone or
with one other bit. A refused write clears no counter
either, but an accepted one always does, also when the command written with it
ends with DRIFT_REFUSED. DELAY_LOAD is never refused for its drift. It loads any
value of DRIFT, and only CAPTURE and TRAIN check the drift (see Start frame).

While a command runs the datapath owns its SRAMs: the capture SRAMs during
CAPTURE, the reference SRAMs during TRAIN, and the profile SRAM during
PROFILE_LOAD, each from the CMD write until the command's last step ends. An
AHB access to an owned SRAM gets ERROR and changes nothing. The other SRAMs stay
open to the bus.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - What it does
     - Ends with
   * - CAPTURE
     - waits for a start frame, then writes 256 words into each capture SRAM
     - CAPTURE_DONE, with DRIFT_REFUSED and no write when the drift is refused
   * - TRAIN
     - waits for a start frame, runs a training window of 1,024 frames,
       starts the Newton step and loads the correction
     - TRAIN_DONE, with CORRECTED, SINGULAR or DRIFT_REFUSED
   * - PROFILE_LOAD
     - sends profile PROFILE to the lanes and applies it
     - PROFILE_DONE
   * - DELAY_LOAD
     - absolute load of ``F`` = DELAY_F and drift = DRIFT
     - DELAY_DONE
   * - COUNTER_CLEAR
     - clears every SKIPS, HOLDS and SATS counter at the next capture edge
     - at once
   * - ABORT
     - stops a running CAPTURE, TRAIN or PROFILE_LOAD and clears its busy bit
       without a done bit. Written words and slices stay as they are, and no
       apply or load follows, except near the command's end (see Busy and
       done bits)
     - at once

Busy and done bits
------------------

A command's steps start in the second ck_d4 period after the one that serves
its CMD write, and its busy bit (CAPTURE_BUSY, TRAIN_BUSY or PROFILE_BUSY)
reads 1 from then on. No later transfer is served before that period. A
command that completes sets its done bit one ck_d4 period after its last step.
From release 1.1 on the busy bit stays set through that period, so the first
STATUS read that shows the busy bit clear also shows the done bit set, and you
can poll either bit. A CAPTURE or TRAIN that ends at once with DRIFT_REFUSED shows
its busy bit for that one period. DELAY_LOAD has no busy bit, so wait for
DELAY_DONE.

A CMD write is refused, and the command's SRAMs are owned, while its steps run.
They end one ck_d4 period before the busy bit clears from release 1.1 on, so a
CMD write or an SRAM access served in that last period is taken as in release
1.0.

In release 1.0 the busy bit clears at the end of the last step, one ck_d4
period before the done bit reads 1, so a STATUS read in that period sees
neither bit. With release 1.0 parts, wait for the done bit, not for the busy
bit to clear. Releases 1.0 and 1.1 read the same ID (see Release
identification), so software that must serve both waits for the done bit,
which works on each.

An ABORT stops the command's steps in the period after the one that serves it,
and sets no done bit. It comes too late when it is served in the last step's
period or in the done bit's period: the command then completes, and its done
bit (with CORRECTED after a TRAIN) sets as usual. All releases
behave alike here, and so in the cases below.

- A TRAIN aborted in one of the three periods before its last step (ABORT
  served there) has already sent its correction: the delay is loaded, and
  LOAD_FRAMES and CLAMPED change as for a TRAIN that completes, but neither
  TRAIN_DONE nor CORRECTED sets. An ABORT served in an earlier period stops
  the training before its correction is sent.
- A PROFILE_LOAD whose profile carries a delay (bit 255 of word 4) and that is
  aborted in the third period before its last step loads the delay without
  the coefficient apply. Aborted in the second or first period before it, it
  loads the delay and applies the coefficients, and PROFILE_DONE does not set.

Start frame
-----------

CAPTURE and TRAIN use fixed memory addresses, so their window must contain no
skip or hold. If ``|drift|`` is 2^-10 or more (976 ppm) when the command starts,
the command ends at once with DRIFT_REFUSED. Otherwise, at every ck_d4 rising
edge ``S``, the top samples its own copy of the accumulator, which then holds
the frame produced at edge ``S - 1``. From the sample it predicts the frame
``m0`` that the accumulator will produce at edge ``S + 28``, the seventh capture
edge after ``S``, allowing for one skip or hold on the way. ``m0`` may follow
that skip or hold. No later frame of the window skips or holds. With no skip or
hold ``m0`` is the sampled frame plus 29. The window starts at ``m0`` if none of its
frames would skip or hold, and WAITING is set until then. A window can begin
only at a frame produced at a capture edge, so a start frame is sure to come
within one wrap period while ``|drift|`` is below 1/1,027 (973.7 ppm). Above
that the wait can be longer, and ABORT ends it.

A training command also waits, without setting WAITING, while the estimator is
still busy with an earlier step.

Capture
-------

The capture keeps frames ``m0`` to ``m0 + 1023``, and CAPTURE_M0 = ``m0``. Its
first word holds the cycle in which frame ``m0`` is in the output register. The
256 words of all four SRAMs are written one word per ck_d4 period. CAPTURE_DONE
sets one ck_d4 period after the last write.

Training
--------

The window's first frame ``m0`` is written to TRAIN_M0. The top then sends 256
reference words to every lane with ``ref_valid`` high. The lanes take the first
one at the capture edge at which the accumulator produces ``m0``. The lanes
form the error terms for frames ``m0`` to ``m0 + 1023`` and the estimator sums
them, with time index ``n = 4*(m - m0) + l`` for lane ``l``. A frame that is
not valid (``out_valid`` low, as after ``adc_valid`` low) keeps its place in the
window. The terms of its pair (frames ``m0 + 2i`` and ``m0 + 2i + 1``) are left
out in all four lanes, and every other term keeps its index, so the Newton step
always spans the 1,024 frames. The estimator's sums are cleared when the window
is taken, before its first frame.

Sixteen ck_d4 periods after the lanes take the last reference word, the Newton
step starts (SOLVING). Its results appear in EST_EPS and EST_DRIFT. If the
Hessian is not positive definite (its determinant or its first diagonal entry
is not positive), SINGULAR and TRAIN_DONE set and nothing is loaded.
Otherwise the top loads the correction

``dly_value = d_eps + 4*(m_L - 1 - m0)*d_drift``, ``drift_new = drift + d_drift``

where ``m_L`` is the load frame. The lanes add ``4*drift_new`` and ``dly_value``
in the step that produces ``m_L`` from frame ``m_L - 1``, so every frame ``m``
from ``m_L`` on gets the delay ``F_old(m) + d_eps + 4*(m - m0)*d_drift``, which
continues the Newton solution. ``F_old(m)`` is the delay, counted without
wraps, that frame ``m`` would have had without the load. LOAD_FRAMES =
``m_L - m0``, so ``d_drift`` is multiplied by four times LOAD_FRAMES minus one.
LOAD_M = ``m_L``, except when the correction itself skips: the frame produced
at the load's capture edge is then ``m_L + 1``, and LOAD_M reads that frame.

The correction is limited to less than 3.5 samples in magnitude. CLAMPED sets
for a correction that was limited, or whose ``drift_new`` or Newton step
saturated. LOAD_FRAMES and CLAMPED change only when the top sends a
correction. A read served in the ck_d4 period that ends at the load's capture
edge shows the new LOAD_FRAMES, and a STATUS read served in the period after
that edge shows CLAMPED, ahead of TRAIN_DONE. A SINGULAR step, or an ABORT
that stops the training before its correction is sent (see Busy and done
bits), leaves both as they were. CLAMPED is sticky, so it describes the last
correction only if you clear it before the TRAIN.

The load frame is chosen as follows. At a ck_d4 rising edge ``S`` the top
samples its copy of the accumulator, which then holds the frame produced at edge
``S - 1``. If that frame is not held and both its ``F`` and ``F + 96*drift`` lie
in [0, 4), so that ``F`` cannot reach 0 or 4 within 24 frames, the load frame is
the frame produced at edge ``S + 16``, which is the sampled frame plus 17.
Otherwise the top tries again at the next ck_d4 rising edge. ``m_L`` is
therefore known exactly before the correction is formed. CORRECTED and
TRAIN_DONE set one ck_d4 period after the capture edge of the load.

A new TRAIN command repeats the whole sequence. The closed loop is run by
issuing TRAIN again after each TRAIN_DONE. Three rounds bring a converter 0.3
sample and 300 ppm off within 0.01 sample with a signal of 12 tones up to 0.05
cycles per sample. Two rounds are enough for most such signals.

Profile load
------------

The top reads profile PROFILE and sends slices 0 to 15 in slice order, one per
ck_d4 period. In the period after slice 15 it sends ``coef_apply``. If bit 255
of word 4 is set, it sends an absolute delay load with word 4's ``F`` and drift
in the same period, so the new delay and the new coefficients take effect at the
same capture edge. APPLY_M records the frame produced at that edge (and LOAD_M
the load frame). PROFILE_DONE sets one ck_d4 period after that edge.

Delay load
----------

The DELAY_LOAD command sends an absolute load of DELAY_F and DRIFT in the
second ck_d4 period after the one that serves the CMD write, as every command's
steps start (see Busy and done bits), taken at the capture edge that ends that
period.
LOAD_M records the load frame, and DELAY_DONE sets one ck_d4 period after the
capture edge.

Requests that meet
==================

Two requests meet when they reach one SRAM, register, command or the delay
accumulator in the same period, or when a reset arrives while a request is in
flight. The table gives the outcome of every such pair, or the reason why the
pair cannot meet, with the bench run (its ``+test`` name) that checks it. An
access here is an AHB transfer to an SRAM or a ck_d4 register. A command runs
from the ck_d4 cycle that serves its CMD write until its last step ends, and
owns its SRAMs for that whole time, waiting, the Newton step and the load
included.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 12 18 20 38 12

   * - Resource
     - Request
     - Meets
     - Outcome
     - Checked by
   * - capture SRAMs
     - access
     - a running CAPTURE
     - ERROR, and nothing changes
     - ``ahb``, ``ordering``
   * - capture SRAMs
     - access
     - a running TRAIN or PROFILE_LOAD
     - served as usual
     - ``ahb``, ``ordering``
   * - capture SRAMs
     - access right after an ABORT of a capture
     - the words that the capture wrote
     - served. The words written before the ABORT keep the captured frames, and
       the others keep their old contents
     - ``ordering``
   * - reference SRAMs
     - access
     - a running TRAIN
     - ERROR, and nothing changes
     - ``ahb``, ``ordering``
   * - reference SRAMs
     - access
     - a running CAPTURE or PROFILE_LOAD, or the cycle after an ABORT of a
       training
     - served as usual
     - ``ordering``
   * - profile SRAM
     - access
     - a running PROFILE_LOAD
     - ERROR, and nothing changes
     - ``ahb``
   * - profile SRAM
     - access
     - a running CAPTURE or TRAIN, or the cycle after an ABORT of a profile
       load
     - served as usual
     - ``ahb``, ``ordering``
   * - SRAM word
     - write whose acknowledge has not reached the port
     - ``rst_n``
     - ERROR. The word holds either every written byte or its old contents,
       never a mix, and no other byte of the SRAM changes. A write that ended
       with OKAY always took effect. Write the word again once READY sets
     - ``ordering`` (``rst_n`` at every ck_adc cycle of a profile write),
       ``resets``
   * - SRAM word
     - write whose acknowledge has not reached the port
     - ``hresetn``
     - the transfer is abandoned, and the word holds either every written byte
       or its old contents
     - ``resets``
   * - SRAMs and ck_d4 registers
     - access whose acknowledge has not reached the port
     - a SOFT_RESET write
     - cannot meet. The port takes the SOFT_RESET write only after the
       transfer before it has ended
     - none needed
   * - SRAMs and ck_d4 registers
     - access in the transfer after a SOFT_RESET write
     - the soft reset
     - ERROR, and nothing changes
     - ``resets``, ``ordering``
   * - SRAMs and ck_d4 registers
     - access
     - READY clear
     - ERROR within two wait states, and nothing changes. The hclk registers
       answer as usual
     - ``ahb``, ``resets``
   * - handshake
     - CMD write, register access or SRAM access
     - another of these
     - served one at a time, in bus order
     - ``ahb``
   * - PROFILE
     - write
     - a running PROFILE_LOAD
     - the load keeps the profile number that it took at its start. The next
       PROFILE_LOAD uses the new one
     - ``ordering``
   * - DRIFT, DELAY_F
     - write
     - DELAY_LOAD
     - cannot meet. The load takes both values in the ck_d4 period after its
       CMD write, before the bus can serve another write, and the next
       DELAY_LOAD uses the new values
     - ``ordering``
   * - REF_PHASE
     - write
     - a running TRAIN
     - the window uses the value written last before it was taken. A later
       write waits for the next window
     - ``corrections``
   * - CMD
     - CAPTURE, TRAIN, PROFILE_LOAD or DELAY_LOAD
     - a running CAPTURE, TRAIN or PROFILE_LOAD
     - ERROR, no effect, and no counter is cleared
     - ``ahb``, ``ordering``
   * - CMD
     - any command
     - a DELAY_LOAD in progress
     - cannot meet. A DELAY_LOAD ends three ck_d4 periods after its CMD write,
       before the bus can serve another write
     - none needed
   * - CMD
     - COUNTER_CLEAR with one other command
     - that command's own checks
     - an accepted write clears the counters, also when its command ends with
       DRIFT_REFUSED. A refused write clears nothing
     - ``ordering``
   * - CMD
     - ABORT
     - a running CAPTURE
     - the capture stops with CAPTURE_BUSY clear and no CAPTURE_DONE
     - ``ordering``
   * - CMD
     - ABORT
     - a training window
     - ``ref_valid`` drops at the next ck_d4 period, no Newton step starts,
       nothing is loaded, and EST_EPS and EST_DRIFT keep their values
     - ``ahb``, ``ordering``
   * - CMD
     - ABORT
     - a Newton step
     - the step completes and its result appears in EST_EPS and EST_DRIFT, but
       nothing is loaded and no done bit sets. SOLVING clears at the ABORT,
       although the step runs on
     - ``ordering``
   * - CMD
     - ABORT
     - the wait for the load frame, after the Newton step has ended
     - nothing is loaded and no done bit sets. EST_EPS and EST_DRIFT keep the
       step's result, and LOAD_FRAMES and CLAMPED keep their values. An ABORT
       served in the wait's last period comes after the correction is sent,
       and the delay is loaded (see Busy and done bits)
     - ``correction_flags``, ``abort_windows``
   * - CMD
     - ABORT
     - a running PROFILE_LOAD
     - the load stops before its apply. APPLY_M, LOAD_M and the delay are
       unchanged, and no PROFILE_DONE sets. Near the load's end the apply or
       the delay can still follow (see Busy and done bits)
     - ``ordering``, ``abort_windows``
   * - estimator
     - TRAIN
     - a Newton step still running after an ABORT
     - TRAIN_BUSY sets at once, and the window waits for the step to end
       without setting WAITING
     - ``ordering``
   * - status counters
     - COUNTER_CLEAR
     - a ``stat_skip``, ``stat_hold`` or ``stat_sat`` pulse in the cycle that
       ends at the clear's capture edge
     - the clear wins, so the pulse is not counted
     - ``ordering``
   * - STATUS
     - write of 1 to a sticky bit
     - that bit setting in the ck_d4 cycle that serves the write
     - the bit stays set. A write clears only what was set before its cycle
     - ``ordering``
   * - STATUS
     - read
     - the end of a CAPTURE, TRAIN or PROFILE_LOAD
     - from release 1.1 on a read shows the busy bit or the done bit (see Busy
       and done bits). In release 1.0 the busy bit clears one ck_d4 period
       before the done bit reads 1, so a read in that period sees neither bit
     - ``ordering``
   * - delay accumulator
     - correction of a training
     - a skip or hold of the drift alone
     - cannot meet. The load frame lies at least 7 frames before the next
       wrap. A skip between the window and the load frame counts in
       LOAD_FRAMES and in the correction
     - ``corrections``
   * - delay accumulator
     - correction of a training
     - its own crossing of 0 or 4
     - the load frame is held or skipped and counted like any other wrap.
       LOAD_M is the frame produced at the load's capture edge, which is
       ``m_L + 1`` when the correction skips
     - ``corrections``
   * - delay accumulator
     - absolute load (DELAY_LOAD or a profile's delay)
     - a skip or hold due at the load frame
     - ``F`` takes the loaded value, and nothing is counted
     - ``ordering``
   * - delay accumulator
     - absolute load
     - the held frame, in the cycle after a hold
     - the hold stays counted, and the held frame is produced with the loaded
       ``F``. LOAD_M is that frame
     - ``ordering``
   * - delay accumulator
     - DELAY_LOAD or PROFILE_LOAD
     - a training's correction
     - cannot meet. Only one of these commands runs at a time, and TRAIN stays
       busy until its load is taken
     - ``ordering``
   * - coefficient banks
     - coefficient apply
     - frames in flight
     - each frame uses one profile per stage, switched as given for
       ``coef_apply``
     - ``live_profile``
   * - coefficient banks, delay accumulator
     - coefficient apply
     - the absolute load of the same profile
     - both take effect at the same capture edge, and LOAD_M equals APPLY_M
     - ``workload``, ``linearizer``
   * - ck_adc family
     - ``rst_n`` or a soft reset
     - a running command or Newton step
     - everything stops and clears as for any reset, the estimate included. No
       apply or load follows, and the SRAMs keep their contents and are open
       once READY sets
     - ``resets``, ``ordering``
   * - ck_adc family
     - ``hresetn``
     - a running command
     - the command completes
     - ``resets``, ``ordering``
   * - CMD
     - write whose acknowledge has not reached the port
     - ``hresetn``
     - the command runs once in full or not at all
     - ``ordering``
   * - SOFT_RESET
     - write of 1
     - ``rst_n`` holding the family in reset
     - OKAY, and SOFT_RESET reads 0. The family is released once if the
       synchronized soft reset is set at least two edges before the release
       edge. Otherwise it is released, reset once more and released again
     - ``ordering``
   * - SOFT_RESET
     - write of 1
     - a soft reset still pending
     - OKAY, and the family is reset and released once
     - ``ordering``
   * - SOFT_RESET
     - write of 1
     - ``hresetn`` falling in its data phase
     - the soft reset starts only if ``hresetn`` was still high at the end of
       the data phase, since a master in reset may drive any value
     - none
   * - both ports
     - ``rst_n``
     - ``hresetn`` at the same time
     - each side resets as on its own, and the first access after READY sets
       is served
     - ``ordering``
