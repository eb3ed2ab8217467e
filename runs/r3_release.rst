R3: release 1.2 from a clean clone
==================================

Run R3 built and signed off release 1.2. A clean clone of commit cd49723 was
made next to the locked limits, with an empty build folder on a newly laid
machine, and every layout step ran with eight threads. Two fixes that the
build itself showed went in on the way, each pulled into the clone, after
which make redid only the stages whose inputs had changed:

- At commit 125cf2a the top's pins are drawn exactly as release 1.1's abstract
  gives them (run C2). Make rebuilt the top from its floor plan, and the lane
  stayed as built.
- At commit 4d400b0 every file that a stage writes beside its database has a
  recipe of its own, since the hand-off abstract had kept the copy of the
  first top build. No layout step ran again.

The hand-off views of that build were committed as commit 28cbc84, and the
clone was brought to it before ``make signoff``. Release 1.2 is commit 28cbc84.

.. list-table:: Steps and times (UTC, 2026-12-21 and 22)
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - Lane layout to GDS and views
     - ``make lane-final THREADS=8``
     - 5 min (21:54 to 21:59)
     - done, 0 router markers
   * - Lane sign-off with the record, beside the top's layout
     - ``signoff run signoff/tumaco_lane.toml -j 6 --record``
     - 39 min (21:59 to 22:38)
     - SIGNOFF PASS, 27 checks
   * - Top layout with the exact pin shapes (commit 125cf2a)
     - ``make lane-final top-final top-eco THREADS=8``
     - 12 min (22:17 to 22:29)
     - done, 0 router markers; the lane was not rebuilt
   * - Committed views, then the sign-off with the record (commit 28cbc84)
     - ``make handoff-views``, then ``make signoff SIGNOFF_FLAGS=--record CI_JOBS=8 THREADS=8``
     - 87 min (22:45 to 00:12)
     - SIGNOFF PASS for the lane and the top; own checks pass but the clock
       targets
   * - Hand-off and its checks
     - ``make handoff``, ``make handoff-check``, ``make check-handoff-spoiled``
     - 9 min (00:18 to 00:27)
     - every view loaded and passed; four spoiled inputs failed
   * - Release bars of the lane
     - ``signoff run signoff/tumaco_lane.toml --release -j 8``
     - 25 min (00:18 to 00:43)
     - SIGNOFF PASS, 28 checks
   * - Release bars of the top
     - ``signoff run signoff/tumaco_lin.toml --release -j 8``
     - 46 min (00:43 to 01:29)
     - SIGNOFF PASS, 31 checks

The release sign-offs wrote to folders of their own, so the figures of
``runs/signoff.csv`` and of the README come from ``make signoff``. The
continuous-integration run of commit 28cbc84 (``.ci/run`` with ``CI_JOBS=4``
and an empty environment, on another clean clone) ran beside the sign-off
(22:46 to 23:07) and passed in 21 min 22 s.

.. image:: images/r3_top_routed.png

The top after its ECOs, with the four lanes in a row on the south edge. One of
the lane's 64 spare groups, with its eleven cells in one row among the logic
(highlighted):

.. image:: images/r3_lane_spare_group.png

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tumaco_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tumaco_lin: 30 passed; not applicable: frozen, antenna, faults, record

The logic, equiv and rtl checks passed with the lane's 704 spare cells, which
its ``[[inserted]]`` entries name (the rtl check compared with the scan enable
of every spare register at 0), and with the top's 3,322 spare cells and 16
revision tie cells. The mutant draws left nine survivors in the two levels
(``lane_window.sv:45``, ``tumaco_lane.sv:138``, ``:141`` and ``:232``,
``lane_error_terms.sv:67`` and ``:127``, ``clock_gate.sv:10``,
``ahb_slave.sv:142`` and ``delay_tracker.sv:156``), each in the testbench
description's table of survivors with its answer. The top's rebuilt check
found the ten committed views equal to those built.

.. list-table:: Before and after (sign-off slack in ps; TNS is 0 in every mode and corner)
   :header-rows: 1

   * - Figure
     - Run R2, release 1.1
     - Run R3, release 1.2
   * - Lane, setup, func, SS / FF
     - +10.5 / +157.6
     - +3.8 / +143.5
   * - Lane, hold, func and shift, SS / FF
     - +16.4 / +9.5
     - +22.8 / +8.1
   * - Top, setup, func, SS / FF
     - +21.4 / +286.4
     - +29.0 / +304.2
   * - Top, hold, func and shift, SS / FF
     - +20.5 / +7.1
     - +18.5 / +6.8
   * - Flat (``make flat-timing``), setup, func, SS / FF
     - +19.5 / +262.1
     - +17.3 / +262.8
   * - Flat, hold, both modes, SS / FF
     - +16.9 / +7.1
     - +18.5 / +6.8
   * - Flat, setup, shift, SS / FF
     - +247.3 / +1,991.7
     - +2,110.8 / +2,877.5
   * - ``scan_enable``, latest arrival at a scan register, SS / FF
     - 3,099.6 ps (SS, run N1's reading of R2's layout)
     - 1,070.2 / 541.8 ps (``make scan-enable-timing``), limit 1,200
   * - ``scan_enable``, shift setup slack, SS (top sign-off)
     - +247.9
     - +2,119.4 (+2,109.7 in ``make scan-enable-timing``), goal 2,000
   * - ``scan_enable``, shift hold slack, SS / FF
     - +110.7 / +46.1 (flow, run N1)
     - +125.6 / +58.1
   * - Cells of the four lanes and the top (threshold mix count)
     - 222,050
     - 225,295
   * - Spare cells, lane / top
     - 0 / 0
     - 704 in each lane / 3,322
   * - Lane cells after placement, of them spare
     - not recorded
     - 41,981, 704 (1.7%); utilization 61.1%
   * - Cell area over core area, lane / top (sign-off figures)
     - 62.8% / 5.2%
     - 63.6% / 5.5%
   * - Worst crossing pair, SS / FF (limit 100 ps)
     - 98.7 / 59.0
     - 78.0 / 40.8
   * - Insertion at SS, ck_adc, lanes / top (window 545 to 645 ps)
     - 567.6 to 636.2 / 571.8 to 630.4
     - 560.9 to 625.2 / 563.2 to 613.2
   * - Insertion at SS, ck_d2, lanes / top (window 664 to 764 ps)
     - 681.7 to 698.3 / 687.6 to 696.8
     - 672.6 to 688.3 / 676.7 to 682.7
   * - Insertion at SS, ck_d4, top (window 664 to 764 ps)
     - 692.1 to 711.4
     - 663.7 to 680.4, 0.3 ps under the window
   * - Insertion at FF, every group (windows as at SS)
     - 296.4 to 383.2, every window missed
     - 300.8 to 370.3, every window missed
   * - Power on the bench workload, top; IR drop sum
     - 131.2 mW; 1.202%
     - 130.2 mW; 1.138%

The lane's setup margin fell from +10.5 to +3.8 ps. Its worst path is still a
port path (``div_phase[0]`` to ``held_ref_data[51]``), which hold buffers fill
from the other side, and the spare groups take sites along it. The top gained
setup, since release 1.1's pins, drawn as they were, suit its placement
better than the pin placer's new order (run C2). The crossing pair that stood
at 98.7 ps is now 78.0 ps, so the pair margin that this release aimed at
without requiring it came with the new layout.

Own checks
----------

.. code-block:: text

   clock targets  SS: ck_adc lanes 560.9 to 625.2 ps, top 563.2 to 613.2 ps; ck_d2 lanes
                  672.6 to 688.3 ps, top 676.7 to 682.7 ps; skew 64.2 / 15.7 / 16.7 ps;
                  FAIL insertion_slow_ck_d4_top 1560 registers, mean 671.3 ps, 663.7 to 680.4 ps,
                  window 664 to 764 ps
                  PASS crossing_slow 390870 pairs, worst 78.0 ps; PASS crossing_fast worst 40.8 ps
                  FF: insertion 300.8 to 370.3 ps, FAIL on every window, the listed miss
   threshold mix  PASS SLVT share 12.5% of 225295 cells, limit 32%
   simulations    DIVIDERS PASS; SIMX PASS (RTL, and both final netlists);
                  SCAN PASS (12 of 12 lane chains, 56 of 56 top chains); SRAMs: none
                  selected or written in 1542 shift cycles; the broken top chain gives
                  SCAN FAIL, as it must
   flat timing    setup func +17.3 / +262.8 ps, hold func +18.5 / +6.8 ps,
                  setup shift +2110.8 / +2877.5 ps, hold shift +18.5 / +6.8 ps at SS / FF
   ir_sum         PASS 1.138 % (7.97 mV) against the budget of 3.0 %
   scan enable    PASS arrival 1070.2 ps (SS), 541.8 ps (FF), 31146 scan enables;
                  setup +2109.7 / +2879.6 ps, hold +125.6 / +58.1 ps
   floor plans    lane 25 passed, 0 failed; top 35 passed, 0 failed

``make signoff`` ended with an error on the clock targets. Besides the listed
FF insertion, the top's own ck_d4 registers start 0.3 ps before their SS
window. The top's clock stage aims each divided clock at the lanes' ck_d2
insertion plus a routed gain, which it takes as 28 ps for ck_d4. In this
build routing added 35.4 ps to ck_d4 (706.7 ps estimated after the tree,
671.3 ps signed off) and 23.4 ps to ck_d2, so ck_d4 landed 8 ps lower than
planned. The miss stands in ``signoff/pending`` with the FF miss. No check
that judges the crossings fails on it: every pair meets its 100 ps.

Hand-off
--------

``make handoff-check`` loaded every view of the 27 files with no failure, and
``make check-handoff-spoiled`` saw all four spoiled inputs fail. The top's
abstract equals release 1.1's byte for byte (SHA-256 ``084820577f...`` in
both manifests), so the pins, the outline and the obstructions are unchanged
for the chip. The Liberty views and written constraints follow release 1.2's
layout.

.. code-block:: text

   Files (bytes, SHA-256, path in this folder), from build/handoff/manifest.txt
   217504286  bbe428f570c45099e32bf58e99cf3c5f33b7f281b01ff0cb954f51fd341e7c1a  gds/tumaco_lin.gds
    59010742  58003af79b9879f227443567e9386df3dff7c8700bebb68299af90c0c254f82c  gds/tumaco_lane.gds
      134129  084820577f4726da4f390b1f893eceae58adae272b49069b9b0349984ef8912e  lef/tumaco_lin.lef
     2228444  5c2d37f3f6f48f38cfebe972cc8696cc5decd20b3e2aec50d040fd2da10edbb9  lib/tumaco_lin_slow.lib
     2243137  02bde5cd5a489293df3b94cd1fee7c1916e920b3c5a5c37b82fb8953570d7fc3  lib/tumaco_lin_typical.lib
     2328016  0601a34a1d36cdfad5659c0d25648909d552ec670892636361abc41b8e87e7ac  lib/tumaco_lin_fast.lib

Release bars
------------

Both levels were run with ``--release`` on the same build, each into a folder
of its own, one after the other, and both passed. Nothing is open under their
keys, so the release bars add the record check, which compared every figure
with ``runs/signoff.csv`` as ``make signoff`` had just written it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 6 s
   PASS  mutants      3 of 3 items passed, 977 s
   PASS  clocks       28 of 28 items passed, 2227 s
   PASS  drc          3 of 3 items passed, 2753 s
   PASS  routing      6 of 6 items passed, 2762 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tumaco_lin: 31 passed; not applicable: frozen, antenna, faults

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tumaco_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The project's own row ``clock-targets`` is not a sign-off check, so the release
bars do not see it. The FF insertion and the top's ck_d4 window stay listed
misses, and the design is not signed off while they stand.

What was not run
----------------

``make integration-figures RUN=R3`` wrote the integration notes' tables from
this build after the sign-off. The top was built in the clone twice, and only
the second build was signed off. No one built commit 28cbc84 from an
empty folder in a single pass; its layout inputs equal those of the build
above, whose stages make redid by content.
