L1: the lane routed and signed off whole
========================================

The lane was taken to GDS with the flow of commit 8573766 (clock tree, timing
repair at SS and FF, global and detailed route on M2 to M6, fill) and its whole
sign-off was run once (``signoff run signoff/tumaco_lane.toml``, 8 cores, 28
minutes).

.. image:: images/l1_lane_routed.png

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      3 of 3 items passed
   FAIL  slack        27 of 30 items passed
           fail hold/shift/FF: -0.007307 ns, scan_enable to u_terms.est_q_sum[28]$_DFF_P_/SE
   FAIL  clocks       10 of 13 items passed
           fail port_skew/func/SS/ck_adc: 0.12177 ns (at most 0.047059), u_ck_d2.level$_DFF_P_/CLK
   FAIL  gatesim      0 of 20 items passed
           clock_reset.sv:117: Assertion failed ... lanes_leave_reset_with_top
   SIGNOFF FAIL tumaco_lane (not signed off): 23 passed; failed: gatesim, slack, clocks, record

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup slack, func (ps)
     - +13.4
     - +164.3
   * - hold slack, func (ps)
     - +17.0
     - +9.4
   * - hold slack, shift (ps)
     - -1.4
     - -7.3
   * - IR drop
     - 0.34% (limit 1.0%)
     -
   * - power, bench workload
     - 20.6 mW
     -

Three causes, three fixes. The functional constraints hold ``scan_enable``
still, so no stage repaired hold on its paths to the scan enables; a stage that
repairs hold with the shift constraints now runs before global route (commit
9a9f37d). The ck_d2 divider register takes ``div_phase`` from its port but is
clocked early on purpose, so that the ck_d2 registers land within 100 ps of
the ck_adc registers; it is now listed as an offset register with that reason.
The gate-level runs start from random states, in which the top's assertions
fired at time zero on random synchronized resets; they are now armed by the
reset pins (commit b438e00), and the lane's gate-level runs then passed 20 of
20. The record check needs ``runs/signoff.csv``, written by a run with
``--record``. The layout with the shift-mode repair has not been signed off yet.
