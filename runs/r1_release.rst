R1: release 1.0 from a clean clone
==================================

Run R1 built and signed off release 1.0 from nothing. A clean clone of commit
b35f1f1 (tag ``v1.0``) was made next to the locked limits, with an empty build
folder, and every step ran there with eight threads:

.. list-table:: Steps and times (UTC, 2026-12-21)
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - Lane layout to GDS and views
     - ``make lane-final THREADS=8``
     - 3 min (04:39 to 04:42)
     - done
   * - Top layout to the ECO database
     - ``make top-final top-eco THREADS=8``
     - 14 min (04:42 to 04:56)
     - done, 0 router violations
   * - Lane release bars, beside the top's layout
     - ``signoff run signoff/tumaco_lane.toml --release -j 6``
     - 39 min (04:42 to 05:21)
     - SIGNOFF PASS, 28 checks
   * - Sign-off with the record
     - ``make signoff SIGNOFF_FLAGS=--record CI_JOBS=8 THREADS=8``
     - 93 min (05:21 to 06:54)
     - SIGNOFF PASS at both levels; own checks pass but the FF insertion
   * - Hand-off and its checks
     - ``make handoff``, ``make handoff-check check-handoff-spoiled``
     - 9 min (to 07:02)
     - 27 files; every view loaded and passed; four spoiled inputs failed
   * - Top release bars
     - ``signoff run signoff/tumaco_lin.toml --release -j 8``
     - 51 min (07:02 to 07:53)
     - SIGNOFF PASS, 31 checks

The release sign-offs wrote to folders of their own, so the figures of
``runs/signoff.csv`` and of the README come from ``make signoff``. The
continuous-integration run of the same commit (``make ci`` with
``CI_JOBS=4`` on another clean clone) ran beside the sign-off and passed in
20 min 16 s.

.. image:: images/r1_top_routed.png

The layouts equal those of runs T8 and T9 byte for byte (the lane's and the
top's netlists, DEFs and parasitics have the same SHA-256), and so does every
sign-off figure. The committed hand-off views equal the ones built, and
``runs/signoff.csv`` was written again unchanged.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tumaco_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 7 s
   PASS  bench        17 of 17 items passed, 136 s
   PASS  gatesim      24 of 24 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 1139 s
   PASS  electrical   13 of 13 items passed, 1465 s
   PASS  slack        36 of 36 items passed, 1467 s
   PASS  clocks       28 of 28 items passed, 2383 s
   PASS  ir           2 of 2 items passed, 3065 s
   PASS  drc          3 of 3 items passed, 3222 s
   PASS  routing      6 of 6 items passed, 3441 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tumaco_lin: 30 passed; not applicable: frozen, antenna, faults, record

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
   * - top, setup, func / shift
     - +21.4 / +247.9
     - +204.7 / +1381.7
     - +286.4 / +1989.6
   * - top, hold, func and shift
     - +20.5
     - +12.3
     - +7.1

The top's worst setup path at SS runs from ``u_delay_control.dly_drift[0]``
to ``u_delay_tracker.step_normal[25]`` (+21.4 ps), and the AHB write into the
capture SRAM of ``u_lane0`` follows at +28.4 ps. In shift mode the worst path
is ``scan_enable`` to the scan-enable pin of ``u_ahb_slave.ahb_hrdata[0]``,
+247.9 ps on its 10 ns bound: timing repair made the enable's net a chain of
about 30 buffers behind 20 hold buffers at the port, so the enable arrives
about 3 ns after the port. It is listed as a weakness. Power on the bench
workload is 131.2 mW and the top's static IR drop 0.88%, both estimates on the
SRAMs' typical-only views.

Own checks
----------

.. code-block:: text

   clock targets  SS: ck_adc lanes 567.6 to 636.2 ps, top 571.8 to 630.4 ps; ck_d2 lanes
                  681.7 to 698.3 ps, top 687.6 to 696.8 ps; ck_d4 692.1 to 711.4 ps;
                  skew 68.7 / 16.6 / 19.3 ps; PASS crossing_slow 389510 pairs, worst 98.7 ps
                  FF: PASS crossing_fast worst 59.0 ps; insertion 296.4 to 383.2 ps,
                  FAIL on every window, the listed miss (make[1]: *** clock-targets Error 1)
   threshold mix  PASS SLVT share 13.3% of 222047 cells, limit 32%
   simulations    DIVIDERS PASS; SIMX PASS (RTL and netlist); SCAN PASS (12 of 12 lane
                  chains, 56 of 56 top chains); SRAMs: none selected or written in 1542
                  shift cycles; the broken top chain gives SCAN FAIL, as it must
   flat timing    setup func +19.5 / +262.1 ps, hold func +16.9 / +7.1 ps,
                  setup shift +247.3 / +1991.7 ps, hold shift +16.9 / +7.1 ps at SS / FF
   ir_sum         PASS 1.202 % (8.41 mV) against the budget of 3.0 %

``make signoff`` ends with an error, as it must while the FF insertion is
missed; no other own check failed.

Hand-off
--------

``make handoff`` built the 27 files of the hand-off from the final databases,
and ``make handoff-check`` loaded them on this build:

- the layout check of both abstracts against their GDS (outline, pins on the
  edge, supply pins, obstructions M1 to M7 and M1 to M6, pin shapes and
  labels, the lane's four copies in the top's GDS): PASS, 0 failed;
- the timing sessions of the top's final netlist with the written constraints
  of both modes at SS, TT and FF, the top's Liberty view in a chip at each
  corner and the lane's netlist with its parasitics: 52 items passed, 0
  failed. The netlist sessions read setup +16.6 / +202.3 / +284.4 ps and hold
  +20.3 / +12.5 / +7.2 ps in func mode at SS / TT / FF. The sessions of the
  Liberty view count the budgets from the clock pin, as a chip sees them, and
  are not judged;
- ``make check-handoff-spoiled``: all four spoiled inputs failed, as they must.

.. code-block:: text

   Files (bytes, SHA-256, path in this folder), from build/handoff/manifest.txt
      215835000  28690877c491044408b4967441f0c6a19c93a210c1676efc6a5016030d4414b1  gds/tumaco_lin.gds
       59090322  2c9cde8ae62da1161b5e0b7409d1120e4f2ba43527cabbf3d7d7a4f45bd9f365  gds/tumaco_lane.gds
         134129  084820577f4726da4f390b1f893eceae58adae272b49069b9b0349984ef8912e  lef/tumaco_lin.lef
          77435  e2dbc4bbf0ac1a60d1a02b243b78ac581b3e3133aa4c03c1252f4c3ef0731c38  lef/tumaco_lane.lef
        2235630  a7826c2f7e655d7229ed4fa9bdcee4cde106ae95cc68267d12bfc56b93b86e0b  lib/tumaco_lin_slow.lib
        2249114  df89a8b5136629ba2ea20008211b66585f38b8203f097b278a279aa1131d0a39  lib/tumaco_lin_typical.lib
        2325608  9128fbb45c85d7a148898a30e3d5b3d909d45ef1a9cb0d4b5d6e84452d126bee  lib/tumaco_lin_fast.lib
        1313659  97c4cf4dbf3f869fdf3165afab0ec142574f90b4487083bf7dbbbe1b65b13a18  lib/tumaco_lane_slow.lib
        1289840  b9ce265694b3ad5d48194726106639f6d57a0090797a1b3c62f7a3600961f65d  lib/tumaco_lane_typical.lib
        1298923  2cf9f738c6c4a848cd7563286010e0d41baddaec887be204c7e4a52d8766c4db  lib/tumaco_lane_fast.lib
         456638  08a2fa7818fad21fd99f6bf3dd00cb4f77e909976deec832d69f95a7c5144843  sdc/tumaco_lin_func_slow.sdc
         468584  edbba4a43a7302f15f1d94e444611cbd2754b17a53d43e088ea2f89bdd464557  sdc/tumaco_lin_func_typical.sdc
         462410  5cbbdc6e03b92081c2dad03256ccba13b4f4958953936868776147d77b6a15f7  sdc/tumaco_lin_func_fast.sdc
         355140  4f8b00c269b1f1ab9e74b13fc0990e22c02d2279ea23c77ae788565c349f2248  sdc/tumaco_lin_shift_slow.sdc
         369800  94d881dffec58bbd81ca330965d653449e1c734f2e9baa37cd6145321750ba91  sdc/tumaco_lin_shift_typical.sdc
         364060  1e1fa2f00ca35ce839ede8f9c2b6089b34b3ba029b5da15b62bffb9ba6d38c15  sdc/tumaco_lin_shift_fast.sdc
           8782  4c205f0d1377c1aab88530ba00f73149dc95415498e96d90b4b02f4976115f4c  sdc/source/tumaco_lin_func.sdc
           5306  4f1f57c3928cf68807e8bb4a7ab43f99545c5e5627355f15ab998124b2d482b9  sdc/source/tumaco_lin_shift.sdc
           6030  7ed7d86c50607ae6de13559dc74ad8f72629865e8a163ba680d8b4980ea4427f  sim/dividers/README.rst
           1646  312bd989bbea215b00e1b9117b09471a858fa17b7dfe32420a2560c401152f05  sim/dividers/command.txt
          17429  519d6a8338a7391ad9811b93c666d97cb33e73f024ba7e17d9d87c18a7376c75  sim/dividers/dividers_tb.sv
           1289  8efd6b6676adfc9a32d5809848d88c001b94d89a4b6db00396c6f719cf387e55  sim/dividers/files.f
           3923  aebfee3a32fc998c4bc441bfe52e37f6d1b97acc7fcdffce79b949e1726134dc  sim/dividers/run.log
       38436196  ba9d3a5734fc0f598b33a3dcc4f749c2d521f280f79391bb1a0d355f84550dee  spef/tumaco_lane.spef
       81710896  94add07b50d5b60122dd5cc78be6fe7f1b04515032a0a9ba6d6e76568372c1e3  spef/tumaco_lin.spef
        5548460  8668cf17f8d9e04b32ffd966b3dd6997d85fdc33434398c301ce5e6b6d151972  verilog/tumaco_lane.v
        4547887  f8b47870e8e788db10fc35b9494fe439bcfd63d94b95ab64dc3f188441ee48e3  verilog/tumaco_lin.v

Release bars
------------

Both levels were run with ``--release`` on the same build, each into a folder
of its own, and both passed. Nothing is open under either level's keys, so the
release bars add only the record check, which compares each figure with
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      3 of 3 items passed, 2313 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tumaco_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 8 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tumaco_lin: 31 passed; not applicable: frozen, antenna, faults

The project's own row ``clock-targets`` is not a sign-off check, so the release
bars do not see it. The FF insertion stays a listed miss, and the design is not
signed off while it stands.

What was not run
----------------

Nothing was rerun by hand in this run. The views were loaded in the timer and
the layout check of the project, and not opened in a chip's own floor plan.
The TT insertion has no target in the specification and is reported only. The
integration notes' tables were written from this build by ``make
integration-figures RUN=R1``.
