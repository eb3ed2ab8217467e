R2: release 1.1 from a clean clone
==================================

Run R2 built and signed off release 1.1 from nothing. A clean clone of commit
0bb627c was made next to the locked limits, with an empty build folder on a
newly laid machine, and every step ran there with eight threads:

.. list-table:: Steps and times (UTC, 2026-12-21)
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - Lane layout to GDS and views
     - ``make lane-final THREADS=8``
     - 6 min (13:48 to 13:54)
     - done
   * - Release 1.0's top, and release 1.1's change on it
     - ``make top-final top-eco eco1 THREADS=8``
     - 22 min (13:54 to 14:16)
     - done, 0 router violations; the change proved equal to the patched
       synthesis
   * - Sign-off with the record
     - ``make signoff SIGNOFF_FLAGS=--record CI_JOBS=8 THREADS=8``
     - 98 min (14:16 to 15:54)
     - SIGNOFF PASS for the lane and for release 1.1's top; own checks pass
       but the FF insertion
   * - Hand-off and its checks
     - ``make handoff``, ``make handoff-check check-handoff-spoiled``
     - 8 min (15:54 to 16:03)
     - 27 files; every view loaded and passed; four spoiled inputs failed
   * - Release bars on release 1.1's top
     - ``signoff run signoff/tumaco_lin_eco1.toml --release -j 8``
     - 60 min (16:03 to 17:03)
     - SIGNOFF PASS, 32 checks

The release sign-off wrote to a folder of its own, so the figures of
``runs/signoff.csv`` and of the README come from ``make signoff``. The
continuous-integration run of the same commit (``.ci/run`` with
``CI_JOBS=4`` and an empty environment on another clean clone) ran beside the
layout and the start of the sign-off (13:48 to 14:24), and passed in 35 min
13 s.

.. image:: images/r2_top_routed.png

Release 1.0's layouts were rebuilt byte for byte: the lane's parasitics and
release 1.0's final top parasitics have the SHA-256 of run R1's hand-off
manifest (``ba9d3a57...`` and ``94add07b...``). Release 1.1's change then made
the same three cells, of the same nets, as run E3 (its layout step's log):

.. code-block:: text

   eco: eco1_response_data_0 (NAND2x1_ASAP7_75t_R) of _04790_ and _04809_ takes 2 pins off net7341
   eco: eco1_response_data_1 (AND2x2_ASAP7_75t_R) of _06568_ and _04810_ takes 2 pins off _06568_
   eco: eco1_response_data_2 (NAND2x1_ASAP7_75t_R) of _04791_ and _04811_ takes 1 pins off _10581_

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tumaco_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 8 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  bench        17 of 17 items passed, 174 s
   PASS  frozen       6 of 6 items passed, 490 s
   PASS  gatesim      24 of 24 items passed, 540 s
   PASS  mutants      3 of 3 items passed, 1086 s
   PASS  rtl          7 of 7 items passed, 1152 s
           note: not a full proof: 368 of 17321 compare points rest on 20000 random cycles
   PASS  lvs          7 of 7 items passed, 1265 s
   PASS  slack        36 of 36 items passed, 1645 s
   PASS  clocks       28 of 28 items passed, 2840 s
   PASS  routing      6 of 6 items passed, 3466 s
   PASS  drc          3 of 3 items passed, 3548 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tumaco_lin_eco1: 31 passed; not applicable: antenna, faults, record

The first line is the lane's verdict, and the rest are release 1.1's top's.
The frozen check compared the changed top with release 1.0's final top
database. Its figures in the top's report are cells_added 3, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 11, and the goals check held
them to the targets that run E3
derived before its layout step: 3 cells added, none removed, resized or moved,
and 11 nets rerouted, each exactly at its bound. The mutant draw on the patched
RTL left the survivors at ``lane_error_terms.sv:127``, ``clock_gate.sv:10``,
``ahb_slave.sv:128`` and ``delay_tracker.sv:156``, which the testbench
description answers. The lane's figures, all 14 of them, equal run R1's, so
``runs/signoff.csv`` gained only release 1.1's 15 rows.

.. list-table:: Sign-off slack (ps); TNS is 0 in every mode and corner of both levels
   :header-rows: 1

   * - Level, check
     - SS
     - TT
     - FF
   * - lane, setup, func
     - +10.5
     - +111.6
     - +157.6
   * - lane, hold, func and shift
     - +16.4
     - +14.4
     - +9.5
   * - release 1.1's top, setup, func / shift
     - +21.4 / +247.9
     - +204.7 / +1381.7
     - +286.4 / +1989.6
   * - release 1.1's top, hold, func and shift
     - +20.5
     - +12.3
     - +7.1

Each figure equals run R1's to the 0.1 ps shown, and each worst path is the
one of release 1.0 (run E3 gives them). The worst setup path at SS runs from
``u_delay_control.dly_drift[0]`` to ``u_delay_tracker.step_normal[25]``
(+21.365 ps, +21.358 in run R1). In shift mode the worst path is still
``scan_enable`` to the scan-enable pin of ``u_ahb_slave.ahb_hrdata[0]``
(+247.9 ps), the listed weakness. Power on the bench workload is 131.2 mW and
the top's static IR drop 0.88%, as in run R1.

Own checks
----------

.. code-block:: text

   clock targets  SS: ck_adc lanes 567.6 to 636.2 ps, top 571.8 to 630.4 ps; ck_d2 lanes
                  681.7 to 698.3 ps, top 687.6 to 696.8 ps; ck_d4 692.1 to 711.4 ps;
                  skew 68.7 / 16.6 / 19.3 ps; PASS crossing_slow 389510 pairs, worst 98.7 ps
                  FF: PASS crossing_fast worst 59.0 ps; insertion 296.4 to 383.2 ps,
                  FAIL on every window, the listed miss (make[1]: *** clock-targets Error 1)
   threshold mix  PASS SLVT share 13.3% of 222050 cells, limit 32%
   simulations    DIVIDERS PASS; SIMX PASS (patched RTL, and release 1.1's netlists);
                  SCAN PASS (12 of 12 lane chains, 56 of 56 top chains through release
                  1.1's netlist); SRAMs: none selected or written in 1542 shift cycles;
                  the broken top chain gives SCAN FAIL, as it must
   flat timing    setup func +19.5 / +262.1 ps, hold func +16.9 / +7.1 ps,
                  setup shift +247.3 / +1991.7 ps, hold shift +16.9 / +7.1 ps at SS / FF
   ir_sum         PASS 1.202 % (8.41 mV) against the budget of 3.0 %
   eco points     both spoiled inputs fail the point search, as they must

``make signoff`` ended with an error, as it must while the FF insertion is
missed; no other own check failed. Every figure equals run R1's but the
threshold mix's count, which has the three new cells.

Hand-off
--------

``make signoff`` built the 27 files of the hand-off from release 1.1's top
first, and the later ``make handoff`` wrote them again from the same
databases. ``make handoff-check`` loaded them on this build:

- the layout check of both abstracts against their GDS (outline, 842 signal
  pins on the edge, supply pins on M7, obstructions M1 to M7, 932 pin shapes
  and 844 labels, the lane's four copies in the top's GDS): PASS, 0 failed;
- the timing sessions of the top's final netlist with the written constraints
  of both modes at SS, TT and FF, the top's Liberty view in a chip at each
  corner and the lane's netlist with its parasitics: 52 items passed, 0
  failed. The
  netlist sessions read setup +16.6 / +202.3 / +284.4 ps and hold
  +20.3 / +12.5 / +7.2 ps in func mode at SS / TT / FF, as in run R1. The
  sessions of the Liberty view count the budgets from the clock pin, as a chip
  sees them, and are not judged;
- ``make check-handoff-spoiled``: all four spoiled inputs failed, as they must.

The ten committed views of release 1.1's top in ``views/`` equal the ones
built, byte for byte, and sign-off's rebuilt check passed on them. Against run
R1's manifest, the top's netlist, parasitics, GDS, Liberty views and SS
constraints changed; the lane's files, the LEF and the TT and FF constraints
did not, apart from the lane's GDS. Its bytes differ from run R1's, since a
GDS stream carries the date of its writing in its library header (here
2026-12-21 13:53:42); its netlist and parasitics are the same, and the rest of
the stream was not compared. The manifest was written after
``--record`` had changed ``runs/signoff.csv``, so it reads the tree as dirty.

.. code-block:: text

   commit: 0bb627ce6628bfed95f75c3acc1542d7e33897c9 (tree dirty, differs from the commit in runs/signoff.csv)
   Files (bytes, SHA-256, path in this folder), from build/handoff/manifest.txt
      215840534  d87ffa104add8129231cb78c846be8f10d009c4f175af143ab04fe0060cef7ce  gds/tumaco_lin.gds
       59090322  4b8992e0fcda4cbf2efe9a464a4f8ba0f1336ef67453b9dc17eb5605b4fb3059  gds/tumaco_lane.gds
         134129  084820577f4726da4f390b1f893eceae58adae272b49069b9b0349984ef8912e  lef/tumaco_lin.lef
        2235664  381aab456391b6ed9d4da77b99acb25e4852940746ee13d8e58b990905dd5771  lib/tumaco_lin_slow.lib
        2249139  708cfae329c3526e7fce8cc4126bff7e6185c80d3163594ddf70e1aeed950f31  lib/tumaco_lin_typical.lib
        2325568  62936d5b1d2e3bca572c8459abd07efebcd8728c28da6ed866cab59d4edabcae  lib/tumaco_lin_fast.lib
         458618  5e2092eecbc94ba673285049ba646a05de9cee63062447f5bd536a98ef0f3d79  sdc/tumaco_lin_func_slow.sdc
         357140  8301374e691c8ccf9f23a9107686b35e33393631733cc4d8d033a40dc7a53b5e  sdc/tumaco_lin_shift_slow.sdc
       38436196  ba9d3a5734fc0f598b33a3dcc4f749c2d521f280f79391bb1a0d355f84550dee  spef/tumaco_lane.spef
       81722750  b3a5b736cc3c534a335a611aaabd1083640ebf81d41145222ad61716f85e07cf  spef/tumaco_lin.spef
        5548460  8668cf17f8d9e04b32ffd966b3dd6997d85fdc33434398c301ce5e6b6d151972  verilog/tumaco_lane.v
        4548424  177c1be70cd29e003b2f8543bf5c8696eda87a54d7e346684315c8304455cd1a  verilog/tumaco_lin.v

Release bars
------------

Release 1.1's top was run with ``--release`` on the same build, into a folder
of its own, and passed. Nothing is open under its keys, so the release bars
add only the record check, which compared each of its figures with
``runs/signoff.csv`` as ``make signoff`` had just written it.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 6 s
   PASS  frozen       6 of 6 items passed, 492 s
   PASS  mutants      3 of 3 items passed, 1077 s
   PASS  drc          3 of 3 items passed, 3579 s
   PASS  routing      6 of 6 items passed, 3617 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tumaco_lin_eco1: 32 passed; not applicable: antenna, faults

The project's own row ``clock-targets`` is not a sign-off check, so the release
bars do not see it. The FF insertion stays a listed miss, and the design is not
signed off while it stands.

What was not run
----------------

The lane's release bars were not run again: the lane is release 1.0's, byte
for byte, and run R1 ran them. The views were loaded in the timer and the
layout check of the project, and not opened in a chip's own floor plan. The
TT insertion has no target in the specification and is reported only.
