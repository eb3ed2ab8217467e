L2: the lane signed off
=======================

The lane was rebuilt with the fixes of run L1 (the shift-mode hold repair
stage of commit 9a9f37d, the offset listing of the ck_d2 divider register, and
the top's assertions armed by the reset pins) and signed off whole with
``signoff run signoff/tumaco_lane.toml -j 6 --record`` (40 minutes). The run
wrote ``runs/signoff.csv`` (commit 685b41f).

.. image:: images/l2_lane_routed.png

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS tumaco_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - L1
     - L2
   * - setup slack, func, SS / FF (ps)
     - +13.4 / +164.3
     - +10.5 / +157.6
   * - hold slack, func, SS / FF (ps)
     - +17.0 / +9.4
     - +16.5 / +9.7
   * - hold slack, shift, SS / FF (ps)
     - -1.4 / -7.3
     - +16.4 / +9.5
   * - port skew, ck_adc at SS (ps)
     - 121.8 (divider register)
     - 33.1 (divider register listed as an offset)
   * - gate-level runs
     - 0 of 20
     - 20 of 20
   * - lines / branches covered
     - 95.8% / 91.4%
     - 95.8% / 91.4%
   * - mutants caught, all / control
     - 86.7% / 85%
     - 90% / 90%
   * - static IR drop
     - 0.34%
     - 0.33%
   * - power on the bench workload
     - 20.6 mW
     - 20.5 mW
   * - utilization (cells, taps, fill excluded)
     - 63.3%
     - 63.2%

The lane is the level that is signed off. The top's sign-off judges the lane
through its views and this run.
