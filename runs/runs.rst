Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at SS in ps, from the flow's own reports unless the stage
says sign-off. Overflow counts global-route edges over capacity (at placement,
the placer's estimate). Area is the die in um2. The record of each run gives
the paths, the cause and what followed.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 9 9 9 10 8 12

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - S1
     - lane
     - synthesis, FARROW_TAPS 3 to 6
     - -40 to 0
     - n/a
     - n/a
     - n/a
     - n/a
     - 37,738 to 47,939 cells
   * - P1
     - lane
     - detailed placement
     - +15.8
     - 0
     - +7.8
     - 0
     - n/a
     - 11,259
   * - P1
     - top
     - detailed placement
     - +171.2
     - 0
     - -0.0
     - 126
     - n/a
     - 106,006
   * - M1
     - both
     - mutants on the RTL as synthesis reads it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - L1
     - lane
     - routed, GDS, whole sign-off
     - +13.4 (sign-off)
     - 0
     - -7.3 (shift, FF)
     - 0
     - 0
     - 11,259
   * - T1
     - top
     - global route on the routed lane's views
     - -64.2
     - -1,168.6
     - +17.2
     - 3,187
     - n/a
     - 106,006
   * - L2
     - lane
     - whole sign-off: SIGNOFF PASS
     - +10.5 (sign-off)
     - 0
     - +9.5
     - 0
     - 0
     - 11,259
   * - T2
     - top
     - routed, GDS
     - -28.8
     - -176.3
     - +5.6 (FF)
     - 0 (35 over the held-back capacity)
     - 0
     - 105,746
   * - T3
     - top
     - whole sign-off, first run
     - -20.9 (sign-off)
     - -85.5
     - -453.6 (shift, SS)
     - 0
     - 0
     - 105,746
   * - E1
     - top
     - scripted ECO on T2
     - +11.4
     - 0
     - +5.6 (FF)
     - 0
     - 0 markers
     - 105,746

   * - L3
     - lane
     - rebuilt, whole sign-off: SIGNOFF PASS
     - +10.5 (sign-off)
     - 0
     - +9.5
     - 0
     - 0
     - 11,259
   * - T4
     - top
     - whole sign-off on the crossing copies
     - +31.0 (sign-off)
     - 0
     - -98.0 (func, SS)
     - 0
     - 0
     - 105,746
   * - E2
     - top
     - functional and shift-mode ECOs on T4's fixes
     - +11.3
     - 0
     - +7.3 (FF)
     - 0
     - 0 markers
     - 105,746
   * - T5
     - top
     - whole sign-off: SIGNOFF PASS
     - +19.4 (sign-off)
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 105,746
   * - T6
     - both
     - make signoff on a clean clone: both SIGNOFF PASS, flat timing missed
     - +17.4 (top sign-off), -2.4 (flat)
     - -6.2 (flat)
     - +7.2 (FF)
     - 0
     - 0
     - 105,746
   * - T7
     - both
     - make signoff on a clean clone: both SIGNOFF PASS, every own check met but the FF insertion
     - +17.4 (top sign-off), +17.3 (flat)
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 105,746
   * - B1
     - both
     - bypass delayed two ways, lane clock tree to top ECO
     - +2.6 (late branch), stopped (matched)
     - 0
     - +1.4 (FF, late branch)
     - 0
     - n/a
     - 105,746
   * - F1
     - lane
     - clock tree, three attempts on the FF insertion; (c) built in full
     - -3.5 (lane sign-off, attempt (c))
     - -11.1
     - n/a
     - n/a
     - n/a
     - 11,259
   * - V1
     - top
     - hand-off views from run T7's databases, loaded and checked
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 105,746
   * - D1
     - top
     - six rebuilds after the SRAM deselection, to the ECO
     - -20.8 to +30.2
     - n/a
     - +5.8 to +7.2 (FF)
     - 0 to 6
     - 0
     - 105,746
   * - T8
     - both
     - make signoff: lane SIGNOFF PASS, top stopped on its electrical check
     - +10.5 (lane sign-off)
     - 0
     - +9.5 (lane, FF)
     - 0
     - 0
     - 11,259
   * - T9
     - top
     - top's whole sign-off: SIGNOFF PASS; own checks met but the FF insertion
     - +21.4 (sign-off), +19.5 (flat)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 105,746
   * - R1
     - both
     - release 1.0 from a clean clone: make signoff gives SIGNOFF PASS at both
       levels, own checks met but the FF insertion; release bars, hand-off
     - +10.5 (lane), +21.4 (top), +19.5 (flat)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 11,259 / 105,746
   * - E3
     - top
     - release 1.1's STATUS change as an ECO on R1's routed top: 3 gates, 11
       nets rerouted, 0 cells moved; sign-off of logic, layout, decks and
       timing passes
     - +21.4 (sign-off)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 105,746
   * - R2
     - both
     - release 1.1 from a clean clone: release 1.0 rebuilt byte for byte, the
       change made on it; make signoff gives SIGNOFF PASS for the lane and
       release 1.1's top (frozen goals met), own checks met but the FF
       insertion; hand-off, release bars
     - +10.5 (lane), +21.4 (top), +19.5 (flat)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 11,259 / 105,746
   * - N1
     - both
     - release 1.2 with a designed scan enable tree, to the top's shift ECO:
       shift setup from ``scan_enable`` +2,339.7 ps (SS, flat), arrival
       within 1,101.0 ps of the port; lane timing sign-off passes
     - +20.2 (lane), +20.9 (top), +20.2 (flat)
     - 0
     - +6.9 (FF)
     - 0
     - n/a
     - 11,259 / 105,746
   * - A1
     - both
     - release 1.2's sources with spare cells: the lane to its final database
       and views, the top to its final database; every spare kept to the end
     - +0.6 (lane), +14.7 (top)
     - 0
     - +0.8 (top, FF)
     - n/a
     - 0
     - 11,259 / 105,746
   * - C1
     - both
     - release 1.2 merged: the lane to its final database and timing
       sign-off, the top to its shift ECO, which became a slow-corner session
       that mends register inputs first
     - +3.8 (lane, sign-off), +3.2 (top)
     - 0
     - +6.9 (top, FF)
     - 0
     - 1 (top)
     - 11,259 / 105,746
   * - C2
     - both
     - release 1.2 from clean clones to the top's shift ECO, twice: a marker
       beside a lane cleared by a guided re-route; 736 top pins found moved,
       now placed from release 1.1's table
     - +3.3 (top)
     - 0
     - +6.9 (top, FF)
     - 0
     - 0
     - 11,259 / 105,746
   * - R3
     - both
     - release 1.2 from a clean clone: SIGNOFF PASS for the lane and the top,
       release bars of both; own checks pass but the clock targets (FF, and
       the top's ck_d4 0.3 ps under its SS window)
     - +3.8 (lane), +29.0 (top), +17.3 (flat), sign-off
     - 0
     - +6.8 (top, FF)
     - 0
     - 0
     - 11,259 / 105,746
   * - C3
     - top
     - ck_d4's routed gain raised to 36 ps after release 1.2: every SS window
       met, worst crossing pair 96.8 ps; top sign-off passes but for its
       lane and record checks, which the clone could not satisfy
     - +11.2 (sign-off)
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 105,746
   * - R4
     - both
     - release 1.3, the mended RTL: SIGNOFF PASS for the lane (and its
       release bars) and the top; own checks pass but the clock targets (FF,
       and one SS crossing pair at 100.2 ps)
     - +3.8 (lane), +19.6 (top), +17.3 (flat), sign-off
     - 0
     - +1.5 (top, SS)
     - 37 edges by the stage's estimate, routed clean
     - 0
     - 11,259 / 105,746
   * - R5
     - both
     - release 1.4: SIGNOFF PASS with the release bars for the lane and the
       top; every SS clock target met, FF windows missed
     - +3.8 (lane), +12.5 (top), sign-off
     - 0
     - +4.8 (top, FF shift)
     - 0
     - 0
     - 11,259 / 105,746
   * - R6
     - both
     - release 1.4 on a clean clone: SIGNOFF PASS with the release bars for
       the lane and the top; flat timing missed FF shift hold by 0.4 ps until
       the shift ECO's FF pass; own checks pass but the FF windows
     - +3.8 (lane), +12.5 (top), +13.2 (flat), sign-off
     - 0
     - +4.8 (top, FF shift), +4.9 (flat)
     - 0
     - 0
     - 11,259 / 105,746

Records: ``s1_farrow_taps.rst``, ``p1_placement.rst``, ``m1_mutants.rst``,
``l1_lane_signoff.rst``, ``t1_top_route.rst``,
``l2_lane_signoff_pass.rst``, ``t2_top_route.rst``, ``t3_top_signoff.rst``,
``l3_lane_rebuilt.rst``, ``t4_top_signoff.rst``, ``t5_top_signoff.rst`` (with E2),
``t6_make_signoff.rst``, ``t7_make_signoff.rst``, ``b1_divider_bypass.rst``,
``f1_ff_insertion.rst``, ``v1_handoff_views.rst``, ``d1_rebuilds.rst``,
``t9_top_signoff.rst`` (with T8), ``r1_release.rst``, ``e3_status_eco.rst``,
``r2_release.rst``, ``n1_scan_enable_tree.rst``, ``a1_spare_cells.rst``,
``r3_release.rst``, ``c1_integration.rst``, ``c2_route_markers_pins.rst``,
``c3_ck_d4_gain.rst``, ``r4_release.rst``, ``r5_release.rst``, ``r6_release.rst``.
