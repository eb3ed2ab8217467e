E3: release 1.1's STATUS change as an ECO on release 1.0's top
================================================================

Run E3 made release 1.1's change on release 1.0's routed top and judged it
before the release run. It ran in a build that held run R1's databases, so the
start was release 1.0's final top (``build/top/eco/final.odb``, commit
b35f1f1), and every step ran with eight threads.

The change
----------

In release 1.0 each STATUS busy bit clears one ck_d4 period before the done bit
reads 1, so a read in that period sees neither bit. The RTL patch
(``eco/eco1_rtl.patch``) makes bits 0 to 2 of the STATUS value read
``busy || done``, where ``done`` is the command unit's one-period pulse that
sets the sticky bit in the next period. The bench patch (``eco/eco1_tb.patch``)
adds the STATUS polls to ``ordering``. No register is added, so the scan
chains and the clock tree stay as they are.

Targets, derived before the layout step
---------------------------------------

The comparison of release 1.0's routed netlist with the patched synthesis,
register by register, found three registers whose next state differs:
``u_register_bank.response_data[0]`` to ``[2]``. In each, the point search
found one net on which the command's busy state enters the status bit and
nothing else:

.. list-table:: Points of the change (``build/eco1/points/points.log``)
   :header-rows: 1

   * - Register
     - Entry net and pins
     - Polarity
     - Gate
   * - ``response_data[0]``, CAPTURE
     - ``net7341``, ``_26646_/A2`` and ``A3``
     - busy
     - NAND2 of the busy and done registers' QN
   * - ``response_data[1]``, TRAIN
     - ``_06568_``, ``_27400_/A2`` and ``A3``
     - not busy (``state == IDLE``)
     - AND2 of the entry net and the done register's QN
   * - ``response_data[2]``, PROFILE_LOAD
     - ``_10581_``, ``_27966_/C1``
     - busy
     - NAND2 of the busy and done registers' QN

So the change needs one two-input gate for each status bit, three in all, and
``cells_added`` is at most 3. Each gate drives a new net, takes its two inputs
from existing nets and takes its pins off the entry net. For bits 0 and 2 those
are four different nets. For bit 1 the gate reads the entry net itself, so it
touches three. ``nets_rerouted`` is therefore at most 4 + 3 + 4 = 11. No start
cell may move or go (``cells_moved`` and ``cells_removed`` 0). The layout step
removes the fill in a window around each new cell and fills the rows again,
which sign-off's frozen check does not count as cells. These four figures are
the goals of ``signoff/tumaco_lin_eco1.toml``.

Layout step
-----------

``flow/top_function_eco.tcl`` read release 1.0's database with its SPEF, made
the three cells, moved the five pins, and placed each cell at the middle of the
cells that it joins. 95 fill cells gave way, every other cell was locked, and
the legalizer moved only the new cells into the freed sites (at most 1.2 um).
The wires of the 11 touched nets were taken off, and global and detailed
routing ran on those nets alone (0 violations after the fifth iteration). Fill
went back, and the top was extracted again. The whole ECO make target took 4
minutes, most of it the two GDS streams.

.. code-block:: text

   eco: eco1_response_data_0 (NAND2x1_ASAP7_75t_R) of _04790_ and _04809_ takes 2 pins off net7341
   eco: eco1_response_data_1 (AND2x2_ASAP7_75t_R) of _06568_ and _04810_ takes 2 pins off _06568_
   eco: eco1_response_data_2 (NAND2x1_ASAP7_75t_R) of _04791_ and _04811_ takes 1 pins off _10581_
   eco: 95 fill cells give way
   eco: wires taken off 11 nets
   netlist equivalence: checking build/eco1/final/tumaco_lin.v against build/eco1/synth/tumaco_lin.v
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at
   constants: scan_enable=0, scan_mode=0; ... boxes, compared at their pins alone: 13

The same comparison on release 1.0's netlist is NOT-EQUIVALENT and names the
three registers, which shows that the proof fails on a netlist without the
change.

.. image:: images/e3_eco_cells.png
   :width: 480

The three new cells (green) and the nets that they touch (yellow), with the
cells around them and no other wiring (``make eco1-image``, 6 um around the
cells). CAPTURE's NAND2 and TRAIN's AND2 lie about 2 um apart, at (191.7,
142.0) and (191.2, 139.9) um, and PROFILE_LOAD's NAND2 about 17 um to the
east, at (207.4, 148.5) um. Each stands at the median of the cells that it
joins, between the registers that feed it and the gate that it drives, which
lies 13 to 28 um away (Manhattan distance).

Paths through the new cells have wide margins, since they end at
``response_data``, a ck_d4 register (3,765 ps period):

.. list-table:: Worst slack through each new cell, flow's timing (ps)
   :header-rows: 1

   * - Cell
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``eco1_response_data_0``
     - 3,088.1
     - 312.0
     - 3,374.1
     - 141.9
   * - ``eco1_response_data_1``
     - 3,109.6
     - 236.3
     - 3,386.6
     - 105.8
   * - ``eco1_response_data_2``
     - 3,083.1
     - 310.5
     - 3,377.4
     - 137.3

Sign-off
--------

Two runs of ``signoff/tumaco_lin_eco1.toml`` judged the result: one with
``--only frozen``, and one with every check of the logic, layout, decks and
timing groups (``--only equiv,rtl,size,structure,crossings,frozen,placement,``
``macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,``
``clocks,electrical,sdc,constrained,exceptions``, 51 minutes). Both passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   figures: cells_added=3 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  rtl          7 of 7 items passed, 975 s
   PASS  slack        36 of 36 items passed, 1222 s
   PASS  clocks       28 of 28 items passed, 2112 s
   PASS  drc          3 of 3 items passed, 2969 s
   PASS  routing      6 of 6 items passed, 3075 s
   SIGNOFF PARTIAL tumaco_lin_eco1 (not signed off): 22 passed; not applicable: antenna;
   not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

A third run took the function group, ``--only
lock,design,bench,coverage,mutants,gatesim -j 4`` (15 minutes), and passed it
too: bench 17 of 17 items, coverage 3 of 3, gatesim 24 of 24 (every run of the
bench, ``ordering`` and its STATUS polls included, on the patched synthesis and
on the changed top's netlist, from three random starts and from all ones) and
mutants 3 of 3 (28 of 30 and 18 of 20). The views, the levels, the goals and
the record were left to the release run R2.

.. list-table:: Worst sign-off slack before (run R1) and after (run E3), ns
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - Path
   * - setup, func, SS
     - 0.021358
     - 0.021365
     - ``u_delay_control.dly_drift[0]`` to ``u_delay_tracker.step_normal[25]``
   * - hold, func, SS
     - 0.020452
     - 0.020452
     - ``u_estimator.u_accumulator.q_a[28]`` to ``q_d[32]`` (scan input)
   * - setup, func, FF
     - 0.28638
     - 0.28638
     - ``adc_data[20]`` to ``u_sample_io.frame_data[20]``
   * - hold, func, FF
     - 0.007093
     - 0.007093
     - ``u_estimator.u_accumulator.term_eg_u[4]`` to ``capture_eg_last[109]``
   * - setup, shift, SS
     - 0.24793
     - 0.24787
     - ``scan_enable`` to ``u_ahb_slave.ahb_hrdata[0]`` (enable pin)
   * - hold, shift, SS
     - 0.020452
     - 0.020452
     - as functional hold at SS
   * - setup, shift, FF
     - 1.9896
     - 1.9896
     - ``scan_enable`` to ``u_pass_through.pt_out[219]``
   * - hold, shift, FF
     - 0.007093
     - 0.007093
     - as functional hold at FF

Every worst path is the one of release 1.0, and no slack moved by more than
0.06 ps. The re-extraction changed the top's hand-off views by as little: the
Liberty arcs by at most 0.01 ps, the area by the three gates, and the SS
constraints now name another hclk register of the same arrival as the AHB
ports' reference. Those views were committed.

Polling run
-----------

With release 1.1's bench, ``ordering`` fails on release 1.0's RTL and passes
on the patched RTL. On release 1.0's RTL (a copy of the design description with
its files at ``rtl/``, ``--only design,bench``):

.. code-block:: text

    55455.3 ns mismatch: STATUS read in the cycle of the PROFILE_DONE set: PROFILE_BUSY 0 PROFILE_DONE 0
   179383.3 ns mismatch: PROFILE_LOAD at phase 0: STATUS read 2 shows 0x00000000, neither busy nor done
   189611.3 ns mismatch: CAPTURE at step 2: STATUS read 26 shows 0x00000000, neither busy nor done
   207199.3 ns mismatch: CAPTURE at step 13: STATUS read 27 shows 0x00000000, neither busy nor done
   232079.3 ns mismatch: TRAIN at step 3: STATUS read 36 shows 0x00000000, neither busy nor done
   256623.3 ns mismatch: TRAIN at step 15: STATUS read 37 shows 0x00000000, neither busy nor done
   BENCH FAIL ordering: 8 mismatches

On the patched RTL, ``signoff run signoff/tumaco_lin_eco1.toml --only
lock,design,bench`` passed: bench 17 of 17 items, every run BENCH PASS. At gate
level, on the changed top's netlist, the same runs are sign-off's gatesim,
which passed as above.

What was not checked here
-------------------------

The point search signs nets by random simulation, not by proof. The proofs of
the edited netlist before the layout and of the changed top after it decide
whether the change is right. The ID register still reads 0x7475_0100, so a
release 1.1 part cannot be told from a 1.0 part by reading it (review R21).
