F1: FF insertion, three attempts on the lane's clock tree
=========================================================

Run T7 meets both insertion windows at SS but misses them at FF by about half
(ck_adc lane flops 297.0 to 350.8 ps against 545 to 645 ps, ck_d2 lane flops
347.1 to 374.1 ps against 664 to 764 ps). This run measures where the delay of
the present tree sits, and makes three attempts on the lane's clock tree to
raise the FF figure while SS stays in its windows: (a) the largest FF insertion
that the measured cell and wire shares allow, (b) a tree with more of its delay
in wire, and (c) a tree of the cells whose delay scales least from SS to FF.
None meets the FF windows. Attempt (c) narrows the miss by about 40 ps at no
cost in SS windows or skew, which makes it the only candidate for adoption.
The FF miss stays listed, with its best figure and cause below.

Every attempt was judged at the lane's clock tree stage (``make lane-clock-tree``
in a separate clone, one to two minutes each), with wires estimated from
placement, and for (b3), (c) and (c2) also behind the timing repair step
(``make lane-clock``). Nothing was routed, extracted or signed off, and the
top was not rebuilt. The block figures from the ck_adc port are therefore
estimates, made as described under Results.

Probe scripts
-------------

``scripts/ff_clock_shares.tcl`` loads one database at one corner (extracted
parasitics if ``SPEF`` is given, else the placement estimate), follows the
clock path of every register back to the port, and splits it into cell and
wire delay stage by stage. Each path's stages must add up to the register's
arrival within 0.5 ps, or the script fails. It runs in the layout tool
(``LAYOUT`` in ``tools/tools.mk``), which reads the flow's databases. The clock
port's driving cell is listed as a stage of its own, read off a path report,
since the timer gives the port no arrival of its own. Lane figures below are
taken from the clock pin, without that driving cell, which the top replaces by
its trunk.

``scripts/ff_insertion_stage.tcl`` times one stage of each candidate cell in
OpenSTA (``sta``), three in a row behind a BUFx4, so that the middle one sees
the input slew of its own kind, with 3 fF of wire on each net (a delay chain)
or 15 fF (a tree stage).

``scripts/ff_insertion_estimate.py`` turns the shares of an attempt into the
block estimate.

Where the delay sits
--------------------

Measured on the routed databases of run T7 (the lane's final layout with its
SPEF, and the top's ECO layout with its SPEF and the lane's timing views):

.. list-table:: Cell and wire delay along the clock paths (ps)
   :header-rows: 1

   * - Path
     - SS cell / wire
     - TT cell / wire
     - FF cell / wire
     - FF/SS of cells
   * - lane, pin to ck_adc flops (mean of 6,317)
     - 256.3 / 17.5
     - 175.6 / 17.9
     - 129.9 / 18.7
     - 0.507
   * - lane, pin to ck_d2 flops (mean of 115)
     - 356.5 / 12.0
     - 241.6 / 12.1
     - 176.7 / 12.4
     - 0.496
   * - top trunk, port to ``u_lane0/ck_adc``
     - 308.1 / 6.5
     - 209.5 / 6.5
     - 153.7 / 6.6
     - 0.499
   * - top trunk, port to ``u_lane3/ck_adc``
     - 258.2 / 54.1
     - 177.9 / 53.2
     - 130.3 / 52.9
     - 0.505

Wire delay keeps its value at every corner (the kit's one RC set), and cell
delay halves. Wire is 4% of the block's clock path to lane 0 and 12% to lane 3,
which is why lane 3 is the latest lane at FF. The trunk plus the lane's own
figure gives 588.5 ps at SS and 308.9 ps at FF for lane 0 (the clock target
script's flat figures of run T7 are 593.3 and 309.4 ps), and 586.2 and 331.8 ps
for lane 3 (590.8 and 332.3 ps), so the sum serves as an estimate.

The stages with the most wire are the trunk's stops between lanes, where a
BUFx12f drives one lane pitch (lane 3's path):

.. code-block:: text

   stage BUFx12f_ASAP7_75t_R  lane_trunk_214440/Y  cell_ps 40.2 wire_ps 18.3   (SS)
   stage BUFx12f_ASAP7_75t_R  lane_trunk_214440/Y  cell_ps 20.6 wire_ps 17.7   (FF)
   group trunk_u_lane3 ... max_slew_ps 57.3 (SS), 36.7 (TT), 26.2 (FF)

Attempt (a): the largest FF insertion
-------------------------------------

Cell delay at FF is r = 0.50 of its SS value (measured above for the lane and
the trunk), and wire delay W is the same at both corners. For one flop whose SS
insertion is S, the FF insertion is therefore F = r S + (1 - r) W.

With the present shares, the only freedom left is to move every flop later at
SS until the latest ck_adc flop (627.1 ps in run T7) reaches 645 ps. The 17.9 ps
would be cell delay in the trunk and add 9 ps at FF: the earliest ck_adc flop
would come to about 306 ps and the earliest divided-clock flop to about 356 ps.

To meet both windows, a flop at S = 645 ps needs W of at least
(545 - 0.5 x 645) / 0.5 = 445 ps, and a divided-clock flop at 764 ps needs
(664 - 0.5 x 764) / 0.5 = 564 ps, against 24 ps (lane 0) to 72 ps (lane 3) now.

The clock slew limit bounds the wire per stage. Sign-off holds the register
clock pins to 60 ps at TT (the lane's limits file sets no other clock slew),
and this run holds every stage of the tree to it. The trunk's stops carry 17 to
18 ps of wire at 36.7 ps of slew at TT, so a stage at the 60 ps limit carries
about 30 ps of wire, and its driver adds at least 20 ps of cell delay at SS
(BUFx12f or BUFx24 in SLVT, the fastest cells below). With the best cell ratio
measured in a tree (0.67, attempt (c)) such a stage reaches
(30 + 0.67 x 20) / 50 = 0.87 of its SS delay at FF. A real path also holds its
leaf buffers, clock gates and, for ck_d2, the divider, which no wire can
replace. Taking the lane's own part from attempt (c) (296.7 ps at SS,
198.7 ps at FF) and the rest up to 645 ps from such ideal stages gives at most
about 500 ps for the ck_adc flops. For the divided flops the same gives about
560 ps. Both stay below the windows' floors of 545 and 664 ps, and even this
bound takes a zero-skew tree and a detour of about 80 um at every stage.

Attempt (b): more delay in wire
-------------------------------

Under a slew limit the wire delay of one segment is bounded whatever the layer,
because the slew grows with the same RC product as the delay. A layer of higher
resistance only reaches that bound on a shorter wire with less capacitance,
which spares some of the driver's cell delay. Three variants were run:

- (b) The clock on M2 and M3 (estimated as M3, twice the resistance of M5), one
  buffer behind the ck_adc port placed 89 um away, and the divider's delay
  buffers placed at alternate ends of the lane (BUFx12f).
- (b2) As (b), without the root buffer.
- (b3) The clock on M4 to M6 as in the flow, the root buffer at the lane's west
  end, and the divider's delay buffers at three places along the north edge.

Added wire delay kept 0.61 to 0.72 of its SS value at FF, against 0.50 for the
trunk's balancing buffers that it replaces, so the block gains only a tenth to
a fifth of what the lane adds. The lane can take at most 75.9 ps more at SS,
because the top's balancing buffers in front of ``u_lane3`` add up to no more
than that.

(b) added 127.5 ps and overruns that limit, so lane 3 would land about 52 ps
late at SS (up to about 690 ps). The M2 to M3 clock also widened the lane's
ck_adc spread from 54.7 to 82.1 ps, which raises the block's ck_adc skew at SS
to about 93 ps. Its one wire step ahead of the divider (83 ps) met the stop
rule half a step short of the target, so ck_d2 ended under its floor (about
646 ps). (b3) keeps the windows and the skew, but gains only 5.8 ps on ck_adc
and 13.9 ps on ck_d2 at FF.

Attempt (c): cells whose delay scales least
-------------------------------------------

``scripts/ff_insertion_stage.tcl`` timed 24 buffers, inverters and delay cells
in each of RVT, LVT, SLVT and the SRAM flavour. A few lines of its reports
(delay in ps; the slew is the output's at TT):

.. list-table:: One stage, 3 fF / 15 fF of wire
   :header-rows: 1

   * - Cell
     - SS
     - FF
     - FF/SS
     - TT slew
   * - BUFx4_ASAP7_75t_R (present delay cell)
     - 44.2 / 76.9
     - 20.8 / 34.9
     - 0.47 / 0.45
     - 15.1 / 40.9
   * - BUFx12f_ASAP7_75t_R (present tree)
     - 24.9 / 36.9
     - 12.5 / 18.0
     - 0.50 / 0.49
     - 9.0 / 18.8
   * - BUFx12f_ASAP7_75t_L
     - 19.1 / 28.0
     - 10.7 / 15.1
     - 0.56 / 0.54
     - 8.1 / 16.6
   * - BUFx12f_ASAP7_75t_SL
     - 16.0 / 23.1
     - 9.8 / 13.4
     - 0.61 / 0.58
     - 7.8 / 15.5
   * - BUFx24_ASAP7_75t_SL
     - 23.3 / 28.2
     - 14.6 / 17.3
     - 0.63 / 0.61
     - 10.6 / 15.3
   * - BUFx12f_ASAP7_75t_SRAM
     - 33.3 / 49.7
     - 14.9 / 21.7
     - 0.45 / 0.44
     - 10.1 / 21.2
   * - HB1xp67_ASAP7_75t_SL
     - 40.3 / 121.5
     - 21.1 / 62.7
     - 0.52 / 0.52
     - 36.5 / 156.4
   * - CKINVDCx20_ASAP7_75t_SL
     - 10.9 / 16.5
     - 7.2 / 10.2
     - 0.67 / 0.62
     - 12.2 / 19.5

The median FF/SS over each flavour's cells is 0.42 (SRAM), 0.47 (RVT), 0.52
(LVT) and 0.56 (SLVT). Within a flavour the large buffers scale least. The
delay cells (HB) scale like RVT buffers or worse, and are excluded by the
flow's ``*xp*`` rule anyway. The large SLVT inverters score highest, but the
tree builder was given buffers only, so an inverter tree was not tried.

Attempt (c) builds the lane's tree of BUFx12f, BUFx16f and BUFx24 in SLVT
(root BUFx24), with BUFx16f delay buffers ahead of the divider and BUFx8 on the
late branch, all SLVT. The SLVT tree is 81 ps faster at SS (220.9 against
302.1 ps behind the tree builder), so four BUFx24 at the root bring the main
registers back to the T7 tree's 297.5 ps, and the divider's offset is 100 ps
instead of 95 to keep ck_d2 where it was. In the tree these stages keep 0.65
to 0.67 of their SS delay at FF (SS, then FF, from the shares reports):

.. code-block:: text

   stage BUFx24_ASAP7_75t_SL   root_delay_23568/Y     cell_ps 20.5 wire_ps 0.4
   stage BUFx24_ASAP7_75t_SL   root_delay_23568/Y     cell_ps 13.8 wire_ps 0.4
   stage BUFx12f_ASAP7_75t_SL  clkbuf_1_0_0_ck_adc/Y  cell_ps 14.5 wire_ps 0.6
   stage BUFx12f_ASAP7_75t_SL  clkbuf_1_0_0_ck_adc/Y  cell_ps  9.4 wire_ps 0.7
   group ck_adc_main sinks 5137 mean_ps 296.5 min_ps 285.3 max_ps 311.2 cell_ps 267.0 wire_ps 29.5
   group ck_adc_main sinks 5137 mean_ps 198.4 min_ps 192.9 max_ps 205.0 cell_ps 167.1 wire_ps 31.4

The T7 tree gave 297.5 ps at SS and 158.9 ps at FF for the same registers.

Variant (c2) adds 56 ps more SLVT root delay, so that the SLVT tree also takes
over most of the top's balancing buffers in front of the lanes.

Results
-------

Lane figures are means over all ck_adc flops (the late branch included) and
all ck_d2 flops, from the lane's clock pin, at the clock tree stage. The
block columns take run T7's flat figures of the lanes' flops and add the
lane's change at each corner, less the top's balancing buffers that a longer
lane insertion removes (at SS all of it, at FF 0.504 of it, the measured ratio
of those buffers). The top's own registers are taken unchanged, which sets the
skew at FF. All block figures are estimates.

.. list-table:: SS and FF insertion per attempt (ps)
   :header-rows: 1

   * - Attempt
     - Lane ck_adc SS / FF
     - Lane ck_d2 SS / FF
     - Block ck_adc SS
     - Block ck_adc FF
     - Block ck_d2 SS
     - Block ck_d2 FF
     - Block ck_adc skew SS / FF
     - Clock pin slew TT
   * - T7 tree (clock tree stage)
     - 289.5 / 156.2
     - 383.2 / 196.0
     - 561.3 to 627.1
     - 297.0 to 350.8
     - 675.4 to 689.2
     - 347.1 to 374.1
     - 73.6 / 53.8
     - 38.1
   * - (b) M2 to M3, root and divider wires
     - 417.0 / 248.1
     - 481.9 / 285.6
     - lost at lane 3
     - 307.7 to 389.7
     - 645.6 to 660.4
     - 370.6 to 399.0
     - 93.2 / 84.2
     - 38.4
   * - (b2) M2 to M3, divider wires
     - 330.3 / 185.7
     - 395.3 / 223.2
     - 547.2 to 640.4
     - 288.9 to 371.1
     - 645.7 to 660.4
     - 351.9 to 380.3
     - 93.2 / 82.2
     - 38.4
   * - (b3) M4 to M6, root and divider wires
     - 342.0 / 188.1
     - 436.2 / 236.3
     - 561.2 to 628.6
     - 302.8 to 357.4
     - 675.9 to 689.8
     - 361.0 to 387.9
     - 75.1 / 54.6
     - 38.1
   * - (c) SLVT tree
     - 296.7 / 198.7
     - 397.1 / 238.0
     - 564.7 to 624.1
     - 338.6 to 389.5
     - 683.6 to 695.0
     - 387.2 to 411.8
     - 70.6 / 84.0
     - 38.2
   * - (c2) SLVT tree, 56 ps more root delay
     - 359.7 / 241.7
     - 457.1 / 279.6
     - 564.8 to 624.1
     - 349.7 to 400.7
     - 680.6 to 692.0
     - 397.0 to 421.6
     - 70.6 / 95.2
     - 38.2

.. list-table:: Timing repair behind the tree, lane alone (ps, estimated wires)
   :header-rows: 1

   * - Attempt
     - Setup SS
     - Hold SS
     - Hold FF
     - Instances
   * - T7 tree
     - +4.4
     - +19.1
     - +10.0
     - 45,986
   * - (b3)
     - +2.1
     - +16.0
     - +10.0
     - 45,979
   * - (c)
     - +0.03
     - +20.2
     - +10.0
     - 45,011
   * - (c2)
     - +5.8
     - +12.9
     - +2.5
     - 45,262

Attempt (c) keeps every SS window, keeps the skew inside 100 ps at both corners,
and passes timing repair at both corners with no failing endpoint and 975 fewer
cells (fewer hold buffers). Its worst setup slack at this stage is 0.03 ps on
``u_accumulator.drift[9]``, against 4.4 ps for the T7 tree, so less margin goes
into routing. Its late branch comes about 6 ps earlier at SS than in run T7, so
the worst crossing pair of run T7 (85.8 ps, a ck_d4 register of the top into a
late-branch register of lane 2) would come to about 92 ps. The FF skew grows
from 53.8 to 84.0 ps because the top's own registers stay on RVT cells. The
lane's 341 RVT clock buffers become 251 SLVT ones, about 1,000 SLVT cells over
the four lanes, which would take the block's SLVT share from 13.2% (run T7) to
about 13.7% (limit 32%).

Variant (c2) gains another 11 ps, but it leaves the FF hold 2.5 ps on the input
port path ``dly_value[32]`` to ``u_accumulator.value_lane[32]``, under the
flow's 10 ps margin, its FF skew comes to 95.2 ps, and it leaves only about
6 ps of balancing buffers in front of lane 3.

The best FF figure shown here is that of (c2): ck_adc lane flops from 349.7 ps
and ck_d2 lane flops from 397.0 ps, still 195 and 267 ps under the windows. The
cause stands as the specification gives it. The cells carry 88 to 96% of the
insertion and their delay halves from SS to FF, while the wire, whose delay the
kit's one RC set keeps at every corner, is too small a share to make up for it.
Attempt (a) shows that no tree within the clock slew limit carries enough wire
to close that gap.

What failed or was not checked
------------------------------

- A BUFx4 SLVT late branch in (c) brought the late-branch registers to
  63.8 ps of clock slew at TT, over the 60 ps limit, and was replaced by BUFx8.
- OpenSTA crashed on the first pin arrival read before any timing update, so
  the stage script runs one report first.
- The divider's wire step of (b) and (b2) stopped short of its target, and the
  root buffer of (b) overran the top's balancing buffers. Neither was tuned
  further, since (b3) shows how little the block gains from wire.
- Not run: routing, extraction, sign-off, the top's clock tree with a changed
  lane, and the clock target script on such a design. Crossing pairs at the
  block and the routability of a clock on M2 and M3 were not checked. The top's
  trunk, which carries half of the insertion at a cell ratio of 0.50, was not
  changed.

Attempt (c) built in full
-------------------------

Attempt (c) went into the flow (commit 1fdf7cc) and both levels were rebuilt
to the top's ECO at 8 threads, with the SRAM deselection in the RTL. The clock
target script and the lane's sign-off timing then ran on the result:

.. code-block:: text

   FAIL crossing_slow 394707 pairs, worst 100.7 ps (u_delay_control.dly_value[31]$_DFFE_PP_
        to u_lane2/u_accumulator.step_value[31]$_SDFF_PP0_), limit 100 ps
   FAIL insertion_fast_ck_adc_u_lane0 6317 registers, mean 348.2 ps, 340.0 to 364.8 ps
   FAIL insertion_fast_ck_d2_u_lane0 115 registers, mean 390.9 ps, 389.5 to 391.8 ps
   PASS skew_fast_ck_adc 74.5 ps over 26903 registers, limit 100 ps
   fail setup/func/SS: -0.003497 ns (at least 0), rst_n to u_accumulator.drift[1]$_SDFFE_PP0P_/D;
        7 of 12875 endpoints miss, by 0.0111 ns in all            (lane sign-off, slack group)

Every SS insertion window held (lanes' ck_adc flops 563.8 to 616.7 ps, ck_d2
683.3 to 695.3 ps), and the FF figures came close to the estimate: the lanes'
ck_adc flops from 340.0 ps and their ck_d2 flops from 389.5 ps, against 297.0
and 347.1 ps in run T7. But the lane's setup at SS fell from +10.5 ps to
-3.5 ps in sign-off, on input paths from ``rst_n`` and ``div_phase`` that
carry three or four hold buffers each, and the top's ck_d4 registers, built to the lanes' later ck_d2,
moved the worst crossing pair over its limit. Both are costs that the adoption
rule excludes, so the lane's tree stays on RVT buffers (commit 1d82cf2), and
the FF miss stays listed with run T7's figures and this cause.
