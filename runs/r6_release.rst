R6: release 1.4 on a clean clone, and the shift ECO at FF
==========================================================

Run R6 rebuilt release 1.4 on a clean clone with an empty build folder and ran
everything that run R5 had left out: flat timing, the IR-drop sum, the scan
enable check and the hand-off checks. The flow's own checks had also changed
since R5 (commit eb2b76e). Each corner is now timed in a session of its own
after the shift-mode hold repair and after the ECOs, the ECOs stop where they
used to go on, and the floor plan check compares every top pin with the pin
table and also runs on the final layouts.

The first part, on commit 0bcff7b, gave the same lane and top GDS as the
build of R5's commit, byte for byte, and both levels passed sign-off with the
release bars. Flat timing then missed shift-mode hold at FF by 0.4 ps at one
register. Commit fd302e3 adds a second pass of the top's shift ECO at FF,
which put two buffers in. The second part rebuilt the top's ECO stages from
that commit in the same clone and signed the top off again. Its ``rebuilt``
check still compared the committed views with the first part's hand-off,
since ``signoff run`` alone does not rebuild it, and the rebuilt hand-off
then differed from the committed Liberty views in the cell area. Commit
b079c2a commits those views, and the third part signed the top off once more
on that commit, with the hand-off rebuilt first. The lane's inputs did not
change, so its GDS, views and sign-off are the first part's.

.. list-table:: Steps and times (UTC, 2026-12-23)
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - Clean clone of commit 0bcff7b, empty build folder, both levels to GDS
     - ``make signoff SIGNOFF_FLAGS=--release THREADS=8 CI_JOBS=12``
     - 10 min (16:41 to 16:51)
     - lane GDS 5b560bc0..., top GDS f959461a..., both equal to the build of
       commit 8225b9d
   * - Lane sign-off with the release bars
     - (the same target)
     - 28 min (16:51 to 17:19)
     - SIGNOFF PASS, 28 checks
   * - Top sign-off with the release bars
     - (the same target)
     - 49 min (17:19 to 18:08)
     - SIGNOFF PASS, 31 checks
   * - Own checks
     - (the same target)
     - 5 min (18:08 to 18:13)
     - flat timing FAIL (shift-mode hold at FF, -0.4 ps); clock targets miss
       the FF windows (listed); every other check passes
   * - The spoiled cases of the new checks
     - ``make check-scan-enable-hold-spoiled check-route-markers-left
       check-pin-table-moved check-shift-eco-kept-net check-final-timing-spoiled``
     - 18:20 to 18:27
     - each check fails or stops as it must
   * - Commit fd302e3 pulled into the clone, the top's ECOs rebuilt
     - ``make lane-final top-final top-eco THREADS=8``
     - to 18:42
     - the lane and the top up to the functional ECO unchanged; the FF pass
       adds 2 buffers
   * - Top sign-off with the release bars
     - ``signoff run signoff/tumaco_lin.toml --release -j 12``
     - 50 min (18:45 to 19:35)
     - SIGNOFF PASS, 31 checks; its ``rebuilt`` check read the first part's
       hand-off
   * - Own checks, hand-off and integration tables
     - the own-check list of ``make signoff``, ``make handoff handoff-check
       check-handoff-spoiled``, ``make handoff-views``, ``make
       integration-figures RUN=R6``
     - 19:35 to 19:47
     - every own check passes but the FF windows (listed); flat timing's
       worst hold +4.9 ps; the hand-off checks pass; the three Liberty views
       differ from the committed ones in the cell area alone
   * - Commit b079c2a pulled in, the hand-off rebuilt (no layout stage ran),
       top sign-off with the release bars
     - ``make lane-final top-final top-eco handoff``, ``signoff run
       signoff/tumaco_lin.toml --release -j 12``
     - 19:48 to 20:43
     - SIGNOFF PASS, 31 checks, ``rebuilt`` on the rebuilt hand-off and
       ``bench`` with ``abort_windows`` (17 items)

Cause and fix
-------------

Flat timing of the first part, which times the top with its four lanes
as netlists on sign-off's parasitics, missed one hold path in shift mode at
FF:

.. code-block:: text

   FAIL hold_shift_fast worst slack -0.4 ps, TNS -0.4 ps, 1 failing endpoints
   Startpoint: u_delay_control.dly_drift[15]$_DFFE_PP_ (clocked by ck_adc)
   Endpoint:   u_delay_tracker.step_skip[18]$_DFF_P_ (clocked by ck_adc)

In shift mode the divider bypass clocks ``u_delay_control``'s divided
registers earlier than their functional tree does, so a path that is a
one-cycle path in functional mode becomes a short ck_adc path. The shift ECO mends such paths with a buffer at the register's
input, but it timed SS alone, where the misses are largest. At FF this input
was left at +0.3 ps in the flow's own timing, which the new per-corner check
after the ECOs reported without failing, and at -0.4 ps in flat timing.
Sign-off, which times the top with the lanes' views, gave +4.8 ps as the worst
shift-mode hold at FF, on another path.

The shift ECO now runs a second pass at FF alone on the first pass's database.
It only puts a buffer at each register input under the 5 ps hold margin. A
trial with the general hold repair in that pass padded 753 endpoints that met
hold with 781 buffers, so the pass leaves it out. The FF pass put two buffers
in, at ``step_skip[18]`` and ``step_skip[27]`` (+4.2 ps before):

.. code-block:: text

   eco: shift_hold_030117 at u_delay_tracker.step_skip[18]$_DFF_P_/D
   eco: shift_hold_130118 at u_delay_tracker.step_skip[27]$_DFF_P_/D
   eco: 2 buffers at register inputs for shift-mode hold

.. list-table:: The flow's timing after the ECOs, each corner in a session of its own (ps)
   :header-rows: 1

   * - Figure
     - First part (commit 0bcff7b)
     - Second part (commit fd302e3)
   * - Functional setup / hold, SS
     - +4.5 / +19.9
     - +4.5 / +19.9
   * - Functional setup / hold, FF
     - +286.9 / +7.4
     - +286.9 / +7.4
   * - Shift-mode hold, SS / FF
     - +19.9 / +0.3
     - +19.9 / +6.1
   * - Hold from ``scan_enable`` after the shift-mode hold repair, SS / FF, lane
     - +89.0 / +45.1
     - the same
   * - The same, top
     - +154.7 / +86.8
     - the same

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS tumaco_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tumaco_lin: 31 passed; not applicable: frozen, antenna, faults  (third part, commit b079c2a)
   top setup func SS +12.5 ps, FF +290.8 ps; hold func SS +19.9 ps, FF +7.4 ps; shift FF +4.8 ps
   power 130.1 mW on the bench workload; IR drop 0.86% (top), sum 1.136% (7.95 mV)

.. code-block:: text

   PASS setup_func_slow worst slack 13.2 ps, TNS 0.0 ps, 0 failing endpoints
   PASS hold_shift_fast worst slack 4.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS arrival_slow latest 1087.4 ps at u_sample_io.out_data[51]$_DFF_P_/SE, limit 1200.0 ps
   PASS crossing_slow 392328 pairs, worst 89.9 ps, limit 100 ps
   FAIL insertion_fast_* (every FF window, the listed miss)
   PASS SLVT share 12.5% of 226278 cells, limit 32%
   DIVIDERS PASS; SIMX PASS (RTL and netlists); SCAN PASS (lane, top); broken chain SCAN FAIL
   floor plans: lane 25 and 25, top 36 and 36 passed (placed and final); pin_table 842 rows, 0 differ

.. image:: images/r6_top_routed.png

.. list-table:: Before and after (ps unless marked)
   :header-rows: 1

   * - Figure
     - Run R5, release 1.4's first layout
     - Run R6, release 1.4
   * - Top sign-off, setup func SS / hold shift FF
     - +12.5 / +4.8
     - +12.5 / +4.8
   * - Flat timing, worst setup / worst hold
     - not run (R6's first part on the same GDS: +13.2 / -0.4)
     - +13.2 / +4.9
   * - Top cells placed
     - 45,332
     - 45,334
   * - IR-drop sum, lane and top
     - not run
     - 1.136%
   * - Latest scan enable at SS (limit 1,200)
     - not run
     - 1,087.4

Not run or not checked
----------------------

- The lane was signed off once, in the first part. Its inputs did not change
  after it, and its GDS stayed the same bytes.
- The second part's top sign-off passed with a stale hand-off in its
  ``rebuilt`` check, as described above; the third part replaces it.
- The FF insertion windows stay missed, as in every release
  (``signoff/pending``).
- The bench run ``abort_windows`` landed between the second and the third
  part, so only the third part's sign-off runs it. A run of sign-off's bench,
  mutant and coverage checks on commit c4ab488 had passed with it before.
