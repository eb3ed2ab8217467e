=================
Integration notes
=================

You place one ``tumaco_lin`` after each of the receiver's four converters. Each
block contains four instances of the hardened lane ``tumaco_lane`` and nine
SRAMs, and is delivered as one hard macro. These notes give what you need to
place, connect, time and test it. The design itself is described in the
specification, and the ports and registers in the port and register
description.


Hand-off views
==============

``make`` builds every view from a clean checkout. Nothing below is committed.

.. list-table:: Views
   :header-rows: 1

   * - View
     - Level
     - Corners
     - Notes
   * - GDS
     - ``tumaco_lin``
     -
     - merged with the four lanes. The SRAMs stay empty cells, because the
       kit has no layout for them
   * - LEF
     - ``tumaco_lin``, ``tumaco_lane``
     -
     - top abstract for the chip, and the lane abstract as used inside the top
   * - Liberty
     - ``tumaco_lin``, ``tumaco_lane``
     - SS (0.63 V, 100 C), FF (0.77 V, 25 C)
     - timing models written from the routed, extracted layout, one corner per
       file
   * - Verilog netlist
     - ``tumaco_lin``, ``tumaco_lane``
     -
     - final netlists with scan. The top instantiates ``tumaco_lane`` four
       times
   * - SPEF
     - ``tumaco_lin``, ``tumaco_lane``
     - one RC set
     - ASAP7 has one RC set, so one extraction per level serves both corners.
       Read the lane's SPEF once for each instance path
   * - SDC
     - ``tumaco_lin``, ``tumaco_lane``
     - ``func``, ``shift``
     - one file per mode and level
   * - Divider-phase simulation
     - ``tumaco_lin``
     -
     - shows every divider in phase after ``rst_n`` and after the AHB soft
       reset

Timing figures on paths into or out of the SRAMs rest on the kit's
typical-only SRAM views with a 10% derate, and are estimates. The same holds
for any figure in these notes that is marked as an estimate.


Placement and abstract
======================

The block is a 2.2:1 rectangle of 482.922 um by 219.51 um, with the lanes in a
row along its south edge and the SRAMs in columns above them. The specification,
section Floorplan, derives the outline from the lane's cell area with the
figures of the first full synthesis. The floorplan script computes it with the
same formulas and stops if it is not 2.2:1. The outline is not fixed until RTL
freeze. The lane channels are 11.826 um, the widest that keeps every lane on
the top's site grid and tracks, which makes the outline 482.328 um by 219.24 um.
Spans below that come from the first placement run, at 12.00 um channels, move
by less than 0.4 um.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
   * - West
     - ``ck_adc`` (M6, at y = 108.11), ``rst_n``, ``adc_data[47:0]``,
       ``adc_valid``
     - y 0 to 218.43
   * - East
     - ``out_data[63:0]``, ``out_valid``
     - y 0 to 218.43
   * - North
     - ``ahb_*``, ``hclk``, ``hresetn``
     - x 129.342 to 224.452
   * - North
     - ``pt_out[255:0]``
     - x 225.452 to 257.452
   * - North
     - ``scan_*``
     - x 258.452 to 353.562
   * - South
     - ``pt_in[255:0]`` and ``ck_pt``, nothing else
     - x 235.452 to 247.452

Pins on the west and east edges are on M4 and M6, those on the north and south
edges on M3, M5 and M7, all at two-track spacing. The top routes on M2 to M7
and its supply pins are its M7 straps, 0.544 um wide at a pitch of 10.8 um. You
can route over the block on M8 and M9.

The lane abstract
-----------------

The lane is hardened once. Its abstract is a square of 106.11 um, obstructs M1
to M6 over its whole area, has its 477 signal pins on M3 and M5 along its north
edge, and has its supply as M6 straps across its width. The top places it four
times, all in R0, with its south edge on the block's south edge and 12.00 um
channels between instances (x origins 11.232, 129.342, 247.452 and
365.562 um). Only ``u_lane0`` falls on the top's site grid and M3 and M5
tracks. The other three are off them by a fraction of a track; the top's
detailed route reaches every pin of all four, with 0 violations at sign-off
(run T7). The four
instances differ only by the value tied to ``lane_index``. You never place a
lane yourself, but a chip-level flat timing run reads the lane's netlist and
SPEF once for each of ``u_lane0`` to ``u_lane3``.

Pass-through channel
--------------------

The down-converter's 256-bit bus crosses the block from south to north in the
12.00 um channel between ``u_lane1`` and ``u_lane2`` (x from 235.452 to
247.452 um) and the corridor above it. Its 257 south pins (``pt_in`` and
``ck_pt``) lie in that span on M3, M5 and M7 at two-track spacing, and the 256
``pt_out`` pins lie within 16 um of the same centre line on the north edge.
Bring the bus to the south edge within this span. The pass-through adds two
ck_pt cycles and has no reset, so ``pt_out`` is unknown until two ck_pt edges
after power-up.

The block is routed (run T7): the global route leaves no edge over its real
tracks (one edge over the capacity held back for the detailed router, which
cleared it), and the detailed route and sign-off's DRC end with 0 violations.


Port timing
===========

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock port. In the constraints, each budget refers to
a virtual clock that carries the neighbouring channels' balanced insertion, so
the register outside sees the clock at the same time as the block's own port
registers. Time your side of each interface the same way. Referred to the
``ck_adc`` port instead, the 470 ps output budget cannot close, because the
output registers are clocked 500 ps or more after the port.

The budgets (425 ps in and 470 ps out on ck_adc, 2.2 ns in and out on hclk,
375 ps in and out on ck_pt, each with a minimum of 0) are listed with their
internal shares in the specification, section Ports and budgets.

Clock insertion
---------------

The insertion from the ``ck_adc`` port is 595 ps to every lane flop on ck_adc
and 714 ps to every lane flop on ck_d2 or ck_d4, each within a window of
+/-50 ps, so that the block balances against the neighbouring channels. The
tree is built to these figures at SS.

At FF the insertion is not met and is listed as a miss. ASAP7's cells are 0.5
to 0.6 times as slow at FF as at SS, and the kit has one RC set, so no
standard-cell tree gives 595 ps and 714 ps at both corners. Measured on the
routed and extracted block (run T7), the FF insertion is 297 to 351 ps on
ck_adc and 347 to 374 ps on the divided clocks; at SS it is 553 to 627 ps and
674 to 692 ps. The skew limits (100 ps within a domain
and at crossings) hold at both corners, so a neighbouring channel built the
same way scales alike.

hclk and ck_pt have no insertion target. Their port budgets count from the
mean arrival at their own port registers in the same way.


Resets at the ports
===================

``rst_n`` and ``hresetn`` are active low, asynchronous at the pins, and
synchronized inside. ``ck_adc`` and ``hclk`` must run while a reset is
asserted, because every flop inside has a synchronous reset.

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

After ``rst_n`` rises, the internal reset ends only after the synchronizer, at
least eight cycles of reset in all, and the alignment to the next ck_d4
boundary. The first frame accepted therefore comes a few ck_adc cycles after
the rise, and the number depends on the divider count. The port and register
description gives the exact cycle. The first corrected frame leaves 20 ck_adc
cycles after the input register captures the first accepted frame. Skips and
holds of the output stream are counted in status registers, and the
reference-grid frame at which a training window started is reported in a
register.


IR drop
=======

The static drop limit of 3% per rail is shared between the levels: at most
1.0% inside each lane, from its M6 supply pins, and at most 2.0% in the top,
from the top's M7 supply pins. The drop in your grid above the block's M7 pins
is not part of this budget. The SRAM currents are the assumed 4 mW per capture
SRAM, 3 mW per reference SRAM and 2 mW for the profile SRAM, so the top's drop
is an estimate. The block's power comes from the sustained workload of the
testbench on the final netlist and is recorded in the run table.


Scan
====

The block has two modes: ``func``, and ``shift`` for scan shift at 100 MHz.
Tie ``scan_mode`` to 0 and ``scan_enable`` to 0 in functional use. In
``shift``, ``scan_mode`` is 1, every divided clock is replaced by ck_adc, and
you shift on ck_adc, hclk and ck_pt.

.. list-table:: Scan chains, from the placement run of the flow at the first full synthesis
   :header-rows: 1

   * - ``scan_in`` / ``scan_out``
     - Shift clock
     - Chains
     - Length (flops)
   * - ``[47:0]``, 12 for each lane ``l`` at ``[12l+11:12l]``
     - ck_adc
     - 48
     - 537 (526 for the last chain of each lane)
   * - ``[53:48]``
     - ck_adc
     - 6
     - 601 (596 for ``[53]``)
   * - ``[54]``
     - hclk
     - 1
     - 104
   * - ``[55]``
     - ck_pt
     - 1
     - 512

No chain is longer than 1,000 flops, and none mixes shift clocks. The lengths
follow from the flop counts and change when the RTL does. The first stages of
the synchronizers are not scanned.
