=================
Integration notes
=================

You place one ``tumaco_lin`` after each of the receiver's four converters. The
block is one hard macro. It contains four instances of the hardened lane
``tumaco_lane``, nine SRAMs, five clocks and two modes (``func`` and scan
``shift``). These notes give what you need to place, connect, power, time and
test it from the hand-off alone. The design is described in the specification,
and the behaviour at the ports and registers in the port and register
description.

The figures come from run R6, the release run of version 1.4, built on a
clean clone with an empty build folder and signed off at both levels, at
commit b079c2a. The tables of outline, pins, supply straps, IR drop, wiring,
clock insertion, port timing, slack and scan chains are written by ``make
integration-figures RUN=R6`` (``scripts/integration_figures.py``) from that
build, and the power of run R6 is in the README. Release 1.4's abstract equals
releases 1.1's to 1.3's byte for byte, so its outline, pins and supply pins are
unchanged for the chip, while its wiring, clocks and timing are those of the
new layout.


Outline and orientation
=======================

The block is a 2.2:1 rectangle. In its own orientation (R0) the converter's
samples enter on the west edge, the corrected samples leave on the east edge,
the AHB-Lite port and the scan pins are on the north edge, and the
down-converter's pass-through bus enters on the south edge and leaves on the
north edge. The four lanes stand in a row on the south edge, ``u_lane0`` in the
west. The SRAMs stand in a band above them, each lane's capture and reference
SRAM in that lane's column and the profile SRAM under the north edge. The
pass-through crosses the lane row in the channel between ``u_lane1`` and
``u_lane2`` and continues north through a corridor free of SRAMs.

.. list-table:: Outline (run R6)
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 482.328 um by 219.24 um (105,746 um2)
   * - Core
     - 1.08 um inside the die on every side
   * - Lanes
     - 106.11 um square, x origins 11.232, 129.168, 247.104 and 365.040 um, y 0, all in R0
   * - Channels between lanes
     - 11.826 um
   * - Pass-through channel
     - x 235.278 to 247.104 um, between ``u_lane1`` and ``u_lane2``
   * - SRAM band
     - y 130.128 to 216.144 um (SRAM bodies)

The lane pitch of 117.936 um keeps every lane on the top's site grid and M3
and M5 tracks. The specification, section Floorplan, derives these sizes.


Pins
====

Every signal pin lies on the die edge at two-track spacing of its layer. Pins
on the west and east edges are on M4 and M6, and those on the north and south
edges on M3, M5 and M7.

.. list-table:: Signal pins (run R6, um)
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layers (pins)
     - Span
   * - West
     - ``adc_data[47:0]``, ``adc_valid``
     - 49
     - M4 (30), M6 (19)
     - y 106.192 to 210.256
   * - West
     - ``ck_adc``
     - 1
     - M6
     - y 108.112
   * - West
     - ``rst_n``
     - 1
     - M4
     - y 113.052
   * - East
     - ``out_data[63:0]``, ``out_valid``
     - 65
     - M4 (45), M6 (20)
     - y 108.252 to 217.020
   * - North
     - ``ahb_*``
     - 97
     - M3 (48), M5 (32), M7 (17)
     - x 129.180 to 224.037
   * - North
     - ``hclk``, ``hresetn``
     - 2
     - M5
     - x 204.444 and 205.500
   * - North
     - ``pt_out[255:0]``
     - 256
     - M3 (123), M5 (76), M7 (57)
     - x 233.829 to 249.852
   * - North
     - ``scan_mode``, ``scan_enable``, ``scan_in[55:0]``, ``scan_out[55:0]``
     - 114
     - M3 (58), M5 (33), M7 (23)
     - x 258.204 to 353.205
   * - South
     - ``pt_in[255:0]``
     - 256
     - M3 (112), M5 (83), M7 (61)
     - x 235.341 to 244.092
   * - South
     - ``ck_pt``
     - 1
     - M3
     - x 244.125

.. list-table:: Pin pitch on one layer
   :header-rows: 1

   * - Layer
     - Track pitch (um)
     - Pin pitch (um)
   * - M3
     - 0.036
     - 0.072
   * - M4, M5
     - 0.048
     - 0.096
   * - M6, M7
     - 0.064
     - 0.128

Bring the pass-through bus to the south edge within the channel's mouth. No
other pin is on the south edge, because the lanes reach it. ``pt_out`` is
``pt_in`` delayed by two ck_pt edges. It has no reset and is unknown for two
ck_pt edges after power-up.


Power
=====

The block's supply pins are its M7 straps, which run north and south over the
whole core. Connect your grid to them from M8.

.. list-table:: Supply pins (run R6)
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - x of the first and last strap (um)
     - y (um)
   * - VDD
     - 45 on M7
     - 0.544
     - 10.8
     - 3.752 to 478.952
     - 1.071 to 218.169
   * - VSS
     - 45 on M7
     - 0.544
     - 10.8
     - 3.080 to 478.280
     - 1.071 to 218.169

Inside, the top's M7 straps cross the lanes and drop onto the lanes' M6 straps
(20 pairs, 0.288 um wide at a pitch of 5.4 um), and its M5 straps take the
SRAMs' M4 supply pins.

Static IR drop is limited to 3% per rail, shared between the levels because
their drops add. The drop in your grid above the block's M7 pins is not part of
this budget. The analysis is static, with ideal supplies at the level's pins, in
percent of 0.7 V.

.. list-table:: Static IR drop (run R6)
   :header-rows: 1

   * - Level
     - Share of the limit
     - Worst drop, VDD / VSS
   * - ``tumaco_lane``, from its M6 pins
     - 1.0%
     - 0.271% (1.90 mV) / 0.272% (1.90 mV)
   * - ``tumaco_lin``, from its M7 pins to the lane pins, cells and SRAMs
     - 2.0%
     - 0.863% (6.04 mV) / 0.864% (6.05 mV)
   * - Sum
     - 3.0%
     - 1.136% (7.95 mV)

The SRAM currents in the top's analysis are the specification's assumed 4 mW
per capture SRAM, 3 mW per reference SRAM and 2 mW for the profile SRAM, so the
top's drop is an estimate. On the testbench's sustained workload at TT the block
draws 131.2 mW, of which 82.0 mW are the four lanes.


Routing layers and keep-outs
============================

The block routes signals on M2 to M7 and keeps M1 for the cell rails. Over the
lanes the top uses M7 alone, since the lanes own M1 to M6. Treat M1 to M7 as
blocked over the whole outline. You can route over the block on M8 and M9, on
which it has no wire.

.. list-table:: Top wiring by layer (run R6)
   :header-rows: 1

   * - Layer
     - Wire (um)
   * - M2
     - 114,592
   * - M3
     - 102,551
   * - M4
     - 182,438
   * - M5
     - 75,715
   * - M6
     - 194,928
   * - M7
     - 50,709
   * - M1, M8, M9
     - 0

The detailed route and sign-off's DRC end with 0 violations, and the SRAMs are
empty cells in the GDS because the kit has no layout for them.


Clocks
======

.. list-table:: Clock ports
   :header-rows: 1

   * - Port
     - Edge, layer
     - Frequency
     - Clocks
   * - ``ck_adc``
     - west, M6
     - 1062.5 MHz
     - the sample path, and ck_d2 and ck_d4 through the dividers
   * - ``hclk``
     - north, M7
     - up to 250 MHz, no lower limit
     - the AHB-Lite port, asynchronous to the others
   * - ``ck_pt``
     - south, M3
     - 1062.5 MHz
     - the pass-through, asynchronous to the others

ck_d2 (531.25 MHz) and ck_d4 (265.625 MHz) are built inside from ck_adc and are
synchronous to it. In shift mode every divided clock is ck_adc, and the three
ports run at 100 MHz.

The receiver balances its four channels against each other, so the insertion
from the ``ck_adc`` port is a target: 595 ps to every lane flop on ck_adc and
714 ps to every lane flop on ck_d2 or ck_d4, each within a window of 100 ps
centred on it (545 to 645 ps and 664 to 764 ps). The top's own registers are
held to the same windows. The tree is built to these figures at SS. A
neighbouring channel built the same way scales alike at the other corners,
because the skew limits hold at every corner.

.. list-table:: Insertion from the clock port and skew over every register (run R6, ps)
   :header-rows: 1

   * - Clock, registers
     - SS
     - TT
     - FF
   * - ck_adc, lane flops
     - 561.5 to 625.5
     - 399.1 to 445.0
     - 300.9 to 348.0
   * - ck_adc, the top's own flops
     - 556.5 to 623.0
     - 397.9 to 440.7
     - 306.7 to 340.1
   * - ck_adc, skew
     - 69.0
     - 47.1
     - 47.1
   * - ck_d2, lane flops
     - 673.2 to 688.6
     - 468.8 to 482.6
     - 347.1 to 370.6
   * - ck_d2, the top's own flops
     - 693.7 to 700.8
     - 486.5 to 493.7
     - 368.0 to 375.9
   * - ck_d2, skew
     - 27.6
     - 24.8
     - 28.8
   * - ck_d4 (top only)
     - 672.5 to 694.2
     - 471.1 to 496.6
     - 356.8 to 386.2
   * - ck_d4, skew
     - 21.7
     - 25.4
     - 29.4
   * - worst pair of crossing flops, ck_adc and a divided clock
     - 89.9
     - 64.7
     - 59.8
   * - hclk
     - 92.6 to 95.9
     - 63.6 to 67.1
     - 48.0 to 51.8
   * - hclk, skew
     - 3.3
     - 3.6
     - 3.8
   * - ck_pt
     - 195.0 to 201.0
     - 142.1 to 146.2
     - 111.2 to 115.4
   * - ck_pt, skew
     - 6.0
     - 4.1
     - 4.3

The SS and FF figures of the ck_adc family are those of ``make clock-targets``
in run R6. The TT figures and those of hclk and ck_pt are measured on the same
routed netlists and parasitics with the same method (the mean of the early and
late arrival at each register's clock pin, SRAMs and divider registers left
out). Sign-off's own extraction puts the ck_pt port registers a little later
at SS (a mean of 202.2 ps against 195.0 to 201.0 ps above), as the table of
mean arrivals in section Port timing shows. Every skew limit, every crossing
pair and every window is met at SS. At FF and at TT the insertion lies below
every window,
because ASAP7's cells are about twice as fast at FF and the kit has one RC set,
so no standard-cell tree gives 595 ps and 714 ps at every corner. The FF
insertion is a listed miss, and the specification sets no target at TT.


Port timing
===========

Every port budget counts from the mean clock arrival at the block's own port
registers, not from the clock port. In the constraints, each budget refers to a
virtual clock whose latency is that mean, so the register outside sees the
clock at the same time as the block's port registers. Time your side of each
interface the same way. Referred to the ``ck_adc`` port, the 470 ps output
budget cannot close, because the output registers are clocked about 600 ps
after the port at SS.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
   * - ``adc_*``
     - ck_adc
     - 425 / 0
     -
   * - ``out_*``
     - ck_adc
     -
     - 470 / 0
   * - ``ahb_*``
     - hclk
     - 2200 / 0
     - 2200 / 0
   * - ``pt_in``, ``pt_out``
     - ck_pt
     - 375 / 0
     - 375 / 0
   * - ``scan_in``, ``scan_out`` in ``func``
     - the chain's shift clock
     - 94.118 / 0
     - 94.118 / 0
   * - every port in ``shift``
     - its shift clock
     - 6000 / 0
     - 6000 / 0

``rst_n`` and ``hresetn`` have no budget. Each is timed from the clock of its
reset synchronizer with a maximum delay of one period (941.176 ps and 4 ns).
The specification, section Ports and budgets, gives what each budget leaves
inside the block.

.. list-table:: Mean clock arrival at the port registers, the budgets' reference (run R6, ps)
   :header-rows: 1

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
     - Spread at SS, limit
   * - ck_adc
     - 120
     - 615.3
     - 437.9
     - 336.1
     - 32.3, 47.1
   * - hclk
     - 94
     - 94.4
     - 65.4
     - 50.0
     - 1.4, 200
   * - ck_pt
     - 512
     - 202.2
     - 148.4
     - 117.7
     - 2.7, 47.1

These are sign-off's figures, which also hold every port register within 5% of
the period of its mean at every corner. The written constraints of the hand-off
carry them as the virtual clocks' latencies, one file for each corner.

.. list-table:: Sign-off slack of the top (run R6, ps)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +12.5
     - +212.1
     - +290.8
   * - setup, ``shift``
     - +2207.5
     - +2678.3
     - +2939.7
   * - hold, ``func`` and ``shift``
     - +19.9
     - +12.5
     - +4.8

Flat timing of the top with its four lanes, in both modes at SS and FF, meets
setup and hold as well (``make flat-timing``, run R6), with a worst setup slack
of +13.2 ps and a worst hold slack of +4.9 ps.


Resets and the divider phase
============================

``rst_n`` resets the ck_adc family (ck_adc, ck_d2 and ck_d4) and ``hresetn``
the AHB port. Both are active low, asynchronous at the pins and synchronized
inside. Every flop inside has a synchronous reset, so ``ck_adc`` and ``hclk``
must run while a reset is asserted. Hold ``rst_n`` low for at least two ck_adc
cycles and ``hresetn`` for at least two hclk cycles. The pass-through has no
reset.

Software can also write the soft-reset bit over AHB. It resets the ck_adc
family as ``rst_n`` does, but leaves the divider count running.

The sample path leaves reset on its own, but the SRAMs and ck_d4 registers open
to the bus again only once the AHB port has seen the reset, so READY needs
hclk running and ``hresetn`` high after every reset of the family.

.. list-table:: Port behaviour in reset
   :header-rows: 1

   * - Reset
     - ``adc_*`` and ``out_*``
     - ``ahb_*``
     - ``pt_*``
   * - ``rst_n`` low
     - frames are ignored and ``out_valid`` is low
     - accesses to SRAMs and ck_d4 registers, including one in flight, end
       with ERROR and start nothing
     - unaffected
   * - soft reset over AHB
     - as for ``rst_n``, for the length of the internal reset
     - as for ``rst_n`` from the cycle of the write
     - unaffected
   * - ``hresetn`` low
     - unaffected, and the stream continues
     - the port is in reset and accepts no transfer
     - unaffected

The dividers keep running under reset. A reset sequencer holds the family reset
for at least eight ck_adc cycles and releases it at an edge on which ck_d2 and
ck_d4 also rise, so every divider in the top and in the four lanes is in phase
from the first edge after any reset. After ``rst_n`` this release edge is the
15th ck_adc edge after the first edge that samples the pin high, and a rise
close to an edge can take one edge more through the synchronizer. The input
register takes its first frame at the release edge, and that frame leaves on
``out_data`` 20 cycles later. The port and register description gives every
cycle.

``make sim-dividers`` runs ``tests/dividers/dividers_tb.sv`` on the RTL. It goes
through power-up, four soft resets at drifting hclk phases, ``hresetn`` alone,
and ``rst_n`` pulses of 32, 2 and 1 cycles dropped at each count value. It
checks at every ck_adc edge that the five copies of ck_d2 and the top's ck_d4
rise together, that no divided period is shortened, and that the release edge
is a capture edge. Its log ends with ``DIVIDERS PASS``, as it did in run R6. It does not run on the netlist.


Scan
====

Tie ``scan_mode`` and ``scan_enable`` to 0 in functional use. In ``shift``,
``scan_mode`` is 1, every divided clock is replaced by ck_adc through the clock
mux of its divider, and you shift at 100 MHz on ck_adc, hclk and ck_pt with
``scan_enable`` high. ``scan_enable`` is also the test enable of every clock
gate. A chain never mixes shift clocks, and no chain is longer than 1,000
flops. The first stages of the synchronizers (seven at the top) are not
scanned.

.. list-table:: Scan chains (run R6)
   :header-rows: 1

   * - ``scan_in`` / ``scan_out``
     - Level
     - Shift clock
     - Chains
     - Length (flops)
   * - ``[12l+11:12l]`` for lane ``l``
     - ``tumaco_lane``
     - ck_adc (ck_d2 bypassed)
     - 12 per lane, 48 in all
     - 537, and 526 for ``[12l+11]``
   * - ``[53:48]``
     - ``tumaco_lin``
     - ck_adc (ck_d2 and ck_d4 bypassed)
     - 6
     - 709, and 706 for ``[53]``
   * - ``[54]``
     - ``tumaco_lin``
     - hclk
     - 1
     - 140
   * - ``[55]``
     - ``tumaco_lin``
     - ck_pt
     - 1
     - 512, both pass-through stages

The chain files of the layout (``build/lane/scan_stitch/chains.txt`` and
``build/top/scan_stitch/chains.txt``) list every chain's flops in shift order.
``make sim-scan`` and ``make sim-scan-top`` shift a pattern through every chain
of the final netlists and check each chain's length and polarity.

Each SRAM's chip select and write enable are gated with ``scan_enable``, so
the memories keep their contents through a shift and draw no access current,
while capture cycles can still write and read them. The top's shift simulation
fails when an SRAM is selected or written at a shift edge. On run T7's netlist,
before the gates, it failed in 1,439 of 1,542 shift cycles; on run R6's no SRAM
was selected or written in any of the 1,546.


Memories
========

The nine SRAMs are the kit's fakeram_256x128 (four), fakeram_256x64 (four) and
fakeram7_64x256 (one). The kit's views of them are typical-only, so the
constraints derate their cell delays by 10% either way, against 5% for the
standard cells and the wires, at every corner. Every figure on a path into or
out of an SRAM rests on these views and is an estimate. In run R3 the top's
worst setup path at SS ran from the AHB address register into the capture SRAM
of ``u_lane3``'s column, with +29.0 ps; in run R6 it runs from
``u_register_bank.counter_clear`` into the status counters, with +12.5 ps. The kit ships no model of fakeram7_64x256, so
simulation uses the project's model (``models/fakeram7_64x256.sv``).


Open items and known weaknesses
===============================

Both levels end in SIGNOFF PASS with the release bars in run R6, but the
block is not signed off while the FF insertion windows are missed. What is still open stands in
``signoff/pending``, each item with its figure.

.. list-table:: Listed misses and known weaknesses (run R6 unless marked)
   :header-rows: 1

   * - Item
     - Figure
     - Cause and state
   * - Insertion at FF (``clock-targets``, listed)
     - 300.9 to 348.0 ps on ck_adc and 347.1 to 386.2 ps on the divided
       clocks, against 545 to 645 and 664 to 764 ps
     - ASAP7's cells are about twice as fast at FF and the kit has one RC set.
       The tree is built to SS. Three attempts on the lane's tree (run F1)
       did not meet the FF windows; the best, SLVT clock cells, gained about
       43 ps in a full build but cost lane setup and a crossing pair.
       ``make signoff`` ends with an error on it
   * - Insertion at TT
     - 397.9 to 445.0 ps on ck_adc and 468.8 to 496.6 ps on the divided
       clocks
     - the same cause. The specification sets no target at TT
   * - Divided registers early in shift mode
     - the bypass clocked them 103.5 ps (lane) and 123.0 to 135.8 ps (top)
       earlier than functional mode at SS (run T7)
     - hold and setup of the paths from divided registers into ck_adc
       registers are traded between the modes. Two delayed bypasses were
       tried (run B1), and each made the shift-mode hold repair larger, so
       the bypass stays as run T7 built it
   * - Top setup at SS
     - +12.5 ps in sign-off, +13.2 ps flat, from
       ``u_register_bank.counter_clear`` into the status counters
     - thin, with no miss
   * - Top hold at FF in shift mode
     - +4.8 ps in sign-off, +4.9 ps flat
     - thin, with no miss. The shift ECO mends register inputs at SS and then
       at FF; with the SS pass alone, flat timing missed one by 0.4 ps in run
       R6's first part
   * - Typical-only SRAM views
     - 10% derate on the SRAMs' delays
     - every figure on an SRAM path, and the top's IR drop and power, are
       estimates

The locked cell ceilings (52,000 per lane and 28,000 for the top) were listed
as an open item until after run T7. They are ceilings and not planning figures,
so the item was dropped. The specification, section Size, gives the planned
size.


Hand-off views
==============

``make handoff`` builds every view below in ``build/handoff/``, from the routed
databases that ``make lane-final`` and ``make top-eco`` build, and writes a
manifest with the SHA-256 of every file. The abstract views of the top (its LEF
and Liberty, and the constraints written by the timing tool) are also committed
in ``views/``. GDS, netlists and parasitics are never committed.

.. list-table:: Views
   :header-rows: 1

   * - View
     - Level
     - Corners, modes
     - From
   * - GDS
     - ``tumaco_lin``, merged with the lanes and the cells
     -
     - ``make top-eco``
   * - GDS
     - ``tumaco_lane``
     -
     - ``make lane-final``
   * - LEF abstract
     - ``tumaco_lin`` (in ``views/``), ``tumaco_lane``
     -
     - ``make handoff``, ``make lane-abstract``
   * - Liberty
     - ``tumaco_lin`` (in ``views/``)
     - SS, TT, FF, ``func``
     - ``make handoff``
   * - Liberty
     - ``tumaco_lane``
     - SS, TT, FF, ``func``
     - ``make lane-abstract``
   * - Verilog netlist, with scan
     - ``tumaco_lin``, ``tumaco_lane``
     -
     - ``make top-eco``, ``make lane-final``
   * - SPEF
     - ``tumaco_lin``, ``tumaco_lane``
     - one RC set
     - ``make top-eco``, ``make lane-final``
   * - SDC, written by the timing tool (in ``views/``)
     - ``tumaco_lin``
     - ``func`` and ``shift`` at SS, TT and FF
     - ``make handoff``
   * - SDC, source
     - ``tumaco_lin``, ``tumaco_lane``
     - ``func``, ``shift``
     - ``constraints/``
   * - Divider-phase testbench, command and log
     - ``tumaco_lin``
     -
     - ``make sim-dividers``
   * - Manifest, SHA-256
     - every file above
     -
     - ``make handoff``

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). The
Liberty views are timing models of the routed, extracted layout, one file per
corner. ASAP7 has one RC set, so one extraction per level serves every corner.
The source constraints call a helper of the sign-off tool for the port budgets'
virtual clocks, so use the written ones, whose latencies are resolved at each
corner. The top's netlist instantiates ``tumaco_lane`` four times. For flat
timing across the levels, read the lane's netlist once and its SPEF once for
each of ``u_lane0`` to ``u_lane3``.

``make handoff-check`` loads every view once in the tool that reads it: the
LEF abstracts against the GDS in the layout viewer, and the top's netlist with
the written constraints of both modes, its Liberty view in a chip, and the
lane's netlist with its parasitics in timing sessions at each corner. In runs
R3, R4 and R6 every item passed.
