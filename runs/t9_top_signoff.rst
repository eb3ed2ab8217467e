T8 and T9: sign-off after the SRAM deselection and the WAITING change
=====================================================================

Run T8 was ``make signoff SIGNOFF_FLAGS=--record CI_JOBS=8 THREADS=8`` on
commit e04b4de, in a clone made for this round whose build folder held the
layout of the same design content from the rebuild of commit 2fe5210 (run D1).
Make found every layout stage up to date by content, redid the top's layout
stream and the hand-off's manifest, and ran the sign-offs. The lane's whole
sign-off ended in SIGNOFF PASS, 27 checks passed, with figures equal to those
of runs L2, L3 and T7, as its netlist, DEF and parasitics are byte for byte
those of run T7. Its outline goal (11,259 um2 against 11,260) is now judged.
The top's sign-off failed its electrical check, and the run was stopped:

.. code-block:: text

   SIGNOFF PASS tumaco_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  electrical   9 of 13 items passed, 1607 s
         fail slew/func/SS: 12 pins over; worst _25999_/B 0.5886 ns (at most 0.32)
         fail slew/shift/SS: 12 pins over; worst _25999_/B 0.5886 ns (at most 0.32)

The net is the inverse of ``scan_enable`` that the new SRAM deselection
gates use: an INVx1 drove the twelve gates across the SRAM band. Functional
mode holds ``scan_enable`` at 0, so no stage of the flow timed that net, and
the shift-mode stages repair hold only. A general ``repair_design`` in the
shift-mode ECO buffered 1,012 nets and cost 139.6 ps of functional setup
(``u_lane3/hist_in[3]``), so the ECO now upsizes only the drivers of nets that
miss the slew limit in shift mode (commit bc79d7a): ``_24208_`` became
INVx8, and the ECO's own report shows no slew violation after it. The
functional timing after the ECOs was unchanged (setup +15.8 ps, FF hold
+7.2 ps), and the hand-off views were written again (commit 802b2b0).

Run T9 is the top's whole sign-off, ``signoff run signoff/tumaco_lin.toml -j 8
--record``, on that build (commit 802b2b0), followed by the project's own
checks of ``make signoff``. The lane was not signed off again, since nothing
that it reads changed after run T8.

.. image:: images/t9_top_routed.png

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 10 s
   PASS  size         2 of 2 items passed, 103 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  bench        17 of 17 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 222 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    9 of 9 items passed, 377 s
   PASS  gatesim      24 of 24 items passed, 516 s
   PASS  placement    4 of 4 items passed, 909 s
   PASS  mutants      3 of 3 items passed, 1132 s
   PASS  rtl          7 of 7 items passed, 1184 s
   PASS  parasitics   3 of 3 items passed, 1302 s
   PASS  electrical   13 of 13 items passed, 1302 s
   PASS  slack        36 of 36 items passed, 1311 s
   PASS  corners      11 of 11 items passed, 1313 s
   PASS  lvs          7 of 7 items passed, 1321 s
   PASS  grid         7 of 7 items passed, 1554 s
   PASS  clocks       28 of 28 items passed, 2387 s
   PASS  exceptions   3 of 3 items passed, 2388 s
   PASS  constrained  19 of 19 items passed, 2388 s
   PASS  sdc          22 of 22 items passed, 2389 s
   PASS  macros       19 of 19 items passed, 2583 s
   PASS  power        5 of 5 items passed, 2598 s
   PASS  ir           2 of 2 items passed, 3396 s
   PASS  drc          3 of 3 items passed, 3463 s
   PASS  routing      6 of 6 items passed, 3664 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tumaco_lin: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table:: Sign-off slack (ps); TNS is 0 in every mode and corner of both levels
   :header-rows: 1

   * - Level, check
     - SS
     - TT
     - FF
   * - lane, setup, func / shift (T8)
     - +10.5 / +2713.4
     - +111.6 / +3022.5
     - +157.6 / +3185.0
   * - lane, hold, func / shift (T8)
     - +16.5 / +16.4
     - +14.4 / +14.4
     - +9.7 / +9.5
   * - top, setup, func / shift (T9)
     - +21.4 / +247.9
     - +204.7 / +1381.7
     - +286.4 / +1989.6
   * - top, hold, func / shift (T9)
     - +20.5 / +20.5
     - +12.3 / +12.3
     - +7.1 / +7.1

The project's own checks on the same build:

.. code-block:: text

   clock_targets.tcl  SS: ck_adc lanes 567.6 to 636.2 ps, top 571.8 to 630.4 ps; ck_d2 lanes
                      681.7 to 698.3 ps, top 687.6 to 696.8 ps; ck_d4 692.1 to 711.4 ps;
                      skew 68.7 / 16.6 / 19.3 ps; worst crossing pair 98.7 ps; all PASS
                      FF: skew 63.5 / 36.6 / 11.3 ps, worst pair 59.0 ps, PASS; insertion
                      296.4 to 383.2 ps against the windows, the listed miss
   threshold mix      PASS SLVT share 13.3% of 222047 cells, limit 32%
   simulations        dividers, four-state (RTL and netlist), scan shift of both levels
                      (12 lane chains, 56 top chains, no SRAM selected or written in 1542
                      shift cycles) pass; the broken top chain fails as it must
   flat timing        setup func +19.5 / +262.1 ps, hold func +16.9 / +7.1 ps,
                      setup shift +247.3 / +1991.7 ps, hold shift +16.9 / +7.1 ps at SS / FF
   ir_sum             PASS 1.202 % (8.41 mV) against the budget of 3.0 %

What was not run: the lane's sign-off on commit 802b2b0 (run T8's stands), the
release bars (``signoff run --release``) and a ``make signoff`` that ends in
SIGNOFF PASS at both levels in one run.

The top's worst functional setup at SS is +21.4 ps and its hold +20.5 ps (FF
+7.1 ps), against +17.4 and +21.5 (+7.2) ps in run T7. Power on the bench
workload was 131.2 mW and the top's static IR drop 0.88%, both estimates on
the SRAMs' typical-only views; lines and branches were 96.8% and 95.0%
covered. ``runs/signoff.csv`` holds the lane's figures (equal to run T7's) and
the top's of run T9. The own checks ran in the same clone as ``make -k`` of the
targets that ``make signoff`` lists, the simulations and the clock targets
while the top's sign-off ran, flat timing and the IR sum after it.
