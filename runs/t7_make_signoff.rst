T7: make signoff end to end, every check but the listed FF miss met
===================================================================

Commit bb32e9d has the top's functional ECO take out the hold buffers on the
output ports' chains, which cost run T6 its flat timing. ``make signoff
SIGNOFF_FLAGS=--record CI_JOBS=8 THREADS=8`` then ran again in the clean clone
of run T6, pulled to commit bb32e9d. Make redid only what the changed ECO
script feeds: the top's two ECO stages, its functional check, GDS and picture
(5 minutes; DEF and netlist checksums equal those of the main checkout's build
of the same commit). The lane's whole sign-off took 28 minutes, the top's 55
and the project's own checks 3, 91 minutes in all. ``runs/signoff.csv`` holds
this run's figures of both levels.

.. image:: images/t7_top_routed.png

.. code-block:: text

   SIGNOFF PASS tumaco_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  gatesim      20 of 20 items passed, 388 s
   PASS  mutants      3 of 3 items passed, 869 s
   PASS  slack        36 of 36 items passed, 1548 s
   PASS  clocks       28 of 28 items passed, 2483 s
   PASS  sdc          22 of 22 items passed, 2485 s
   PASS  drc          3 of 3 items passed, 3010 s
   PASS  routing      6 of 6 items passed, 3304 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tumaco_lin: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's figures equal those of runs L2, L3 and T6.

.. list-table:: Sign-off slack (ps); TNS is 0 in every mode and corner of both levels
   :header-rows: 1

   * - Level, check
     - SS
     - TT
     - FF
   * - lane, setup, func / shift
     - +10.5 / +2713.4
     - +111.6 / +3022.5
     - +157.6 / +3185.0
   * - lane, hold, func / shift
     - +16.5 / +16.4
     - +14.4 / +14.4
     - +9.7 / +9.5
   * - top, setup, func / shift
     - +17.4 / +1227.4
     - +231.8 / +1994.2
     - +299.4 / +2430.6
   * - top, hold, func and shift
     - +21.5
     - +11.9
     - +7.2

The top's worst setup path runs from a capture word register into the capture
SRAM of lane 0 (ck_d4); its worst hold path is a scan input in the estimator.
Output setup on ``out_data[0]`` rose from +89.3 ps in run T6 to +140.3 ps.
Power on the bench workload was 131.2 mW, the top's static IR drop 0.88%, and
lines and branches were 96.8% and 94.5% covered, mutants 93.3% (all) and 80%
(control) caught.

The project's own checks after the sign-offs:

.. code-block:: text

   clock_targets.tcl  SS: ck_adc lanes 561.2 to 627.1 ps, top 553.5 to 619.7 ps; ck_d2 lanes
                      675.4 to 689.2 ps, top 684.0 to 690.7 ps; ck_d4 673.8 to 691.5 ps;
                      skew 73.6 / 15.3 / 17.7 ps; worst crossing pair 85.8 ps; all PASS
                      FF: skew 53.9 / 27.0 / 9.9 ps, worst pair 52.7 ps, PASS; insertion
                      297.0 to 374.1 ps against the windows, the listed miss
   threshold mix      PASS SLVT share 13.2% of 222488 cells, limit 32%
   simulations        dividers, four-state (RTL and netlist), scan shift of both levels
                      (12 lane chains, 56 top chains) pass; the broken top chain fails as it must
   flat timing        setup func +17.3 / +245.6 ps, hold func +16.9 / +7.2 ps,
                      setup shift +1023.0 / +2322.3 ps, hold shift +16.9 / +7.2 ps at SS / FF
   ir_sum             PASS 1.202 % (8.41 mV) against the budget of 3.0 %

``make signoff`` ended with an error on the clock target script's FF insertion
lines alone, the plan's listed miss, as the target is written to do.
