T5: the top signed off
======================

The fixes of run T4 went in at commits 13b91be (the unread ``htrans[0]``
listed), 17cc080 (plain patterns for the crossing copies, the capture words
left out of their exception, the shift period as a variable) and 28db16d (a
shift-mode hold ECO and a functional check after both ECOs). The top was then
rebuilt from synthesis with ``make top-eco`` and signed off whole with
``signoff run signoff/tumaco_lin.toml -j 8 --record`` (61 minutes) on commit
28db16d, with the lane's run L3 as its level below.

.. image:: images/t5_top_routed.png

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 369 s
   PASS  mutants      3 of 3 items passed, 1006 s
   PASS  slack        36 of 36 items passed, 1783 s
   PASS  clocks       28 of 28 items passed, 2825 s
   PASS  sdc          22 of 22 items passed, 2827 s
   PASS  ir           2 of 2 items passed, 2954 s
   PASS  routing      6 of 6 items passed, 3532 s
   PASS  drc          3 of 3 items passed, 3624 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tumaco_lin: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

E2: the ECOs
------------

The routed top goes through two scripted ECO stages. The functional one puts
a delay buffer in front of each leaf group of input and output registers that
routing left more than 15 ps ahead of the ck_adc registers' mean (16 buffers),
then repairs setup and hold. The shift-mode one reads the shift constraints
at the functional period, so that its hold buffers keep the functional
one-cycle budgets, and leaves alone the paths from divided registers into
ck_adc registers with under 60 ps of functional setup slack. In shift mode the
divider bypass clocks the divided registers about 70 ps earlier than their
functional tree, and a first shift-mode repair without that limit broke
functional setup by 140 ps on the delay tracker's step registers. The make
step after both ECOs times the functional mode again and fails on any miss.

.. list-table:: Flow timing of the ECO stages (extracted, ps)
   :header-rows: 1

   * - Stage
     - setup SS
     - hold SS / FF, func
     - hold SS / FF, shift
   * - routed, before the ECOs
     - +2.0
     - +14.0 / +5.2
     - not repaired since placement
   * - after the functional ECO
     - +11.4
     - +20.6 / +7.3
     - -20.1 / -18.2
   * - after the shift-mode ECO
     - +11.3
     - +20.6 / +7.3
     - +18.9 / +7.3

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +19.4
     - +185.4
     - +259.5
   * - hold slack, func and shift (ps)
     - +20.1
     - +12.2
     - +7.3
   * - setup slack, shift (ps)
     - +1272.2
     -
     -

Lines and branches were 96.8% and 94.5% covered, and mutants 93.3% (all) and
80% (control) caught. Power on the bench workload, lanes and memories
included, was 131.2 mW, and the top's static IR drop 0.88% (6.1 mV).

The project's own checks on the same databases:

.. code-block:: text

   make flat-timing     every session passed: setup func +5.7 / +205.9 ps, hold func +16.9 / +7.3 ps,
                        hold shift +16.8 / +7.3 ps at SS / FF
   make ir-sum          PASS ir_sum: 1.202 % (8.41 mV) against the budget of 3.0 %
   check_threshold_mix  PASS SLVT share 13.2% of 223763 cells, limit 32%
   clock_targets.tcl    SS windows and skews met; FAIL crossing_slow 102.9 ps
                        (u_profile_loader.coef_data[20] to a u_lane2 shadow flop); FF insertion a listed miss
   sim-scan-top, sim-scan, sim-xprop-netlist, sim-dividers, sim-xprop: pass; both scan must-fail runs fail

The crossing pair 2.9 ps over its limit and the FF insertion stay open in
``signoff/pending``. Flat setup at SS is 13.7 ps below the top's own figure,
because it sees the lanes' inner paths from the top's registers.
