C3: the top's ck_d4 tree raised
===============================

In run R3 the top's own ck_d4 registers started at 663.7 ps at SS, 0.3 ps
under their 664 to 764 ps window. The top's clock stage aims each divided
clock at the lanes' ck_d2 insertion, less 5 ps, plus a routed gain, the amount
that routing and extraction take off the placement estimate. The gain was
28 ps for ck_d2 and ck_d4, from run T5. In run R3 it was 23.4 ps for ck_d2 and
35.4 ps for ck_d4 (706.7 ps estimated after the tree, 671.3 ps signed off), so
ck_d4 landed 8 ps lower than planned. Run C3 raises ck_d4's gain to 36 ps and
changes nothing else.

Run C3 built the top again from the same sources with that one setting
(commit 5e6ffdc), on run R3's lane, with four threads, through both ECOs. Then
``make clock-targets`` ran on it:

.. code-block:: text

   PASS insertion_slow_ck_adc_top 1635 registers, mean 596.2 ps, 564.9 to 613.7 ps, window 545 to 645 ps
   PASS insertion_slow_ck_d2_top 1047 registers, mean 695.8 ps, 693.0 to 698.5 ps, window 664 to 764 ps
   PASS insertion_slow_ck_d4_top 1560 registers, mean 691.0 ps, 683.8 to 701.4 ps, window 664 to 764 ps
   PASS crossing_slow 390870 pairs, worst 96.8 ps (u_delay_control.dly_value[10]$_DFFE_PP_ to u_lane3/u_accumulator.step_normal[26]$_DFF_P_), limit 100 ps
   PASS crossing_fast 390870 pairs, worst 50.2 ps, limit 100 ps

.. list-table:: Run R3 against run C3 (flow reports and make clock-targets)
   :header-rows: 1

   * - Figure
     - Run R3
     - Run C3
   * - ck_d4 top at SS, span
     - 663.7 to 680.4 ps (under the window)
     - 683.8 to 701.4 ps
   * - ck_d2 top at SS, span
     - 676.7 to 682.7 ps
     - 693.0 to 698.5 ps
   * - Worst crossing pair, SS / FF
     - 78.0 / 40.8 ps
     - 96.8 / 50.2 ps
   * - Functional setup at SS, after the ECOs (flow)
     - +23.4 ps
     - +18.5 ps
   * - Functional hold at FF, after the ECOs (flow)
     - +6.9 ps
     - +7.3 ps
   * - Router markers after the ECOs
     - 0
     - 0

Every SS window is met, and the FF windows stay missed as before. The later
divided clocks cost what the crossing pair had gained in run R3: the pair from
``u_delay_control`` into the lanes' delay accumulators is again near its
100 ps limit. ck_d2 moved up as well, by 15.5 ps, although its gain was
unchanged. This run did not trace why.

The committed views under ``views/`` are this build's. Release 1.2 is still
commit 28cbc84 with run R3's layout.

The top's whole sign-off then ran on this build (``signoff run
signoff/tumaco_lin.toml -j 8``, commit 4bd7dbf, 48 min). It passed 29 checks
and failed two, both through how the run was set up and not through the
layout. The levels check found no sign-off of the lane in this clone, whose
lane was copied from run R3's build, and the record check compared with
release 1.1's figures, which that commit's ``runs/signoff.csv`` still held.

.. code-block:: text

   SIGNOFF FAIL tumaco_lin (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, faults

.. list-table:: Top sign-off slack, run R3 against run C3 (ps)
   :header-rows: 1

   * - Check
     - Run R3
     - Run C3
   * - setup, func, SS
     - +29.0
     - +11.2, ``u_delay_control.dly_abs`` to ``u_delay_tracker.step_normal[35]``
   * - hold, func, FF
     - +6.8
     - +7.3
   * - hold, shift, FF
     - +6.8
     - +4.7
   * - setup from ``scan_enable``, shift, SS
     - +2,119.4
     - +2,155.1

The later ck_d4 costs the ck_d4 to ck_adc paths into the delay tracker, whose
setup falls to +11.2 ps. ``make scan-enable-timing`` (1,064.9 ps of arrival),
``make top-check`` (35 passed) and ``make sim-scan-top`` (56 of 56 chains)
passed. Flat timing could not run, since it reads the lane's sign-off
extraction, which this clone did not have. Its power figure (49.3 mW) leaves
out the lanes for the same reason. A release of this change needs its own
release run, with the lane signed off in the same clone.
