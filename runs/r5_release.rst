R5: release 1.4, the SOFT_RESET read-back and the ck_d4 branch
===============================================================

Run R5 built and signed off release 1.4. Its one RTL change is in the AHB
port: a SOFT_RESET write made while ``rst_n`` held the family in reset read
back 1, 0, 0, 1 and then 0 in the transfers after it, so software polling for
0 could take the soft reset as done before the port had sent it (review R49).
SOFT_RESET now reads 0 whenever the port sees the release withdrawn. The ID
register reads 0x7475_0104. The lane's RTL is unchanged, and its layout is
release 1.3's, rebuilt from the same files to the same GDS. The top is a new
layout from synthesis to GDS with release 1.3's floor plan, pins and abstract,
and its clock tree builds each divided clock's branch on its own. The run was
made in this repository's own checkout and in a second work tree of its
commits, with the build folder of the session before, not in a clean clone.

.. list-table:: Steps and times (UTC, 2026-12-23)
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - Lane stream without time stamps, lane sign-off on release 1.3's RTL
     - ``make lane-final``, ``signoff run signoff/tumaco_lane.toml --release -j 12``
     - 32 min (07:21 to 07:53)
     - SIGNOFF PASS, 28 checks; superseded by the RTL change below
   * - Top layout of release 1.3's RTL with ck_d4 raised by 30 ps and its root
       buffer sized (commit f68f9b1)
     - ``make top-final top-eco THREADS=4``, ``make clock-targets``
     - 11 min
     - ck_d4 672.0 to 691.6 ps, worst SS crossing pair 90.2 ps
   * - Its top sign-off (commit 2acc61e)
     - ``signoff run signoff/tumaco_lin.toml --record -j 11``
     - 41 min (07:56 to 08:37)
     - SIGNOFF PASS, 30 checks; superseded
   * - Bench cases of SOFT_RESET writes against ``hresetn`` and the end of
       ``rst_n`` (commits 65582be, 9f1a130)
     - ``+test=port_resets``
     - beside the sign-off
     - 76 of 84 writes at the end of ``rst_n`` read SOFT_RESET as 1 with the
       family in reset (review R49)
   * - Release 1.4's RTL (commit 8eb8809), the twelve bench runs and the
       three SOFT_RESET copies of the bench fault script
     - the bench build of ``tests/top/bench_faults.sh``
     - 09:05 to 09:48
     - every run passes; every copy is caught
   * - First top layout of release 1.4
     - ``make top-final top-eco THREADS=6``
     - 7 min (09:05 to 09:12)
     - ck_d4 at 755 ps at placement with no delay buffer; routed 717.2 to
       732.4 ps, worst SS crossing pair 127.7 ps
   * - Three trials on the divided branches, then the adopted one (commit
       bb1a992)
     - ``make top-clock-tree``, then ``make top-final top-eco``
     - 09:13 to 09:39
     - see below; adopted: ck_d4 672.5 to 694.2 ps, worst pair 89.9 ps
   * - The same layout again after a comment change in the settings
     - ``make top-final top-eco THREADS=10``
     - 7 min (09:40 to 09:47)
     - the same DEF and netlist byte for byte
   * - Top sign-off
     - ``signoff run signoff/tumaco_lin.toml --record -j 12``
     - 46 min (09:52 to 10:38)
     - SIGNOFF FAIL: 29 checks passed, ``levels`` failed, since the lane's
       report of 07:53 predates the change of ``rtl/top/ahb_slave.sv``
   * - Lane sign-off and release bars again
     - ``signoff run signoff/tumaco_lane.toml --release -j 14``
     - about 32 min (10:40 to 11:12)
     - SIGNOFF PASS, 28 checks
   * - Top sign-off with the release bars
     - ``signoff run signoff/tumaco_lin.toml --release -j 12``
     - about 45 min, from 11:53
     - SIGNOFF PASS, 31 checks
   * - Own checks
     - the own-check list of ``make signoff``, ``make handoff handoff-check
       check-handoff-spoiled``
     - beside the lane's sign-off
     - clock targets: SS all met, FF windows missed (listed); threshold mix 12.5% SLVT, floor plans 35 passed, revision 0x04, simulations pass; flat timing, IR sum, scan enable and hand-off checks not run

Causes and fixes
----------------

Release 1.3's layout put the top's ck_d4 registers at 680.9 to 700.2 ps, and
the pair of ``u_profile_loader.coef_data[43]`` with a coefficient shadow
register of lane 3 stood at 100.2 ps. The ck_d4 target's routed raise came
down from 36 to 30 ps. One delay buffer then left ck_d4 11.6 ps under its
target at placement, since the delay buffer drives only the divided clock's
root buffer and its size moves the registers by a few ps at most. The root
buffer is now sized after the delay buffers, which gave 713.0 ps at placement
(target 715.2) and 672.0 to 691.6 ps routed.

With release 1.4's netlist the tree builder built a ck_adc tree about 50 ps
deeper (526.5 to 541.2 ps against 476.2 to 487.6 ps), and balanced the
branch behind ck_d4's mux against it. The ck_d4 registers then stood at
755.1 ps at placement without any delay buffer, 40 ps past their target, and
the worst crossing pair routed was 127.7 ps:

.. code-block:: text

   ck_d4_delay: 0 buffers, mean arrival 755.1 ps, target 715.2 ps
   FAIL crossing_slow 392328 pairs, worst 127.7 ps (u_delay_control.dly_drift[5] to
        u_lane3/u_accumulator.step_normal[26]), limit 100 ps

Each divided clock's branch is now taken out after the tree and built again
on its own, so that it is no deeper than its registers need, and the
divider's delay buffers bring it up to its target. Three other ways were
tried at the tree stage and, for the first, to routing:

- Building the ck_d4 branch alone, with the branch behind the clock gate in
  the reference readout left at its old depth: the gated registers came
  about 30 ps late (704.1 to 737.4 ps at placement), and after the ECOs a
  ck_d4 to ck_adc path missed setup by 26.5 ps.
- Taking out the first buffers of the branch: each made the branch slower
  (755.1 to 779.8 ps), since they drive the branch from the mux.
- Building the gated branch in the same call as its parent: it was not
  balanced against the rest, and its registers reached 968 ps.

Built first on its own, the gated branch is balanced against the rest when
its parent is built. The ck_d4 registers came to 715.1 ps at placement with
two delay buffers, and to 672.5 to 694.2 ps routed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tumaco_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tumaco_lin: 31 passed; not applicable: frozen, antenna, faults
   top setup func SS +12.5 ps (counter_clear to status counters), FF +290.8 ps
   top hold func SS +19.9 ps, FF +7.4 ps; shift FF +4.8 ps

.. image:: images/r5_top_routed.png

.. list-table:: Before and after (sign-off slack in ps; TNS is 0 in every mode and corner)
   :header-rows: 1

   * - Figure
     - Run R4, release 1.3
     - Run R5, release 1.4
   * - Top, setup, func, SS / FF
     - +19.6 / +292.1
     - +12.5 / +290.8
   * - Top, hold, SS / FF
     - +1.5 / +4.6
     - +19.9 / +4.8
   * - Worst crossing pair, SS / FF (limit 100 ps)
     - 100.2 / 51.4
     - 89.9 / 59.8
   * - Insertion at SS, ck_d4, top (window 664 to 764 ps)
     - 680.9 to 700.2
     - 672.5 to 694.2
   * - Power on the bench workload, top
     - 131.1 mW
     - 130.1 mW

Own checks
----------

.. code-block:: text

   PASS crossing_slow 392328 pairs, worst 89.9 ps, limit 100 ps
   PASS crossing_fast 392328 pairs, worst 59.8 ps, limit 100 ps
   FAIL insertion_fast_* (every FF window, the listed miss)
   PASS SLVT share 12.5% of 226276 cells, limit 32%
   DIVIDERS PASS; SIMX PASS (RTL and netlists); SCAN PASS (lane, top); broken chain SCAN FAIL
   floor plans: 35 passed, 0 failed; revision_pairs 0x04 from the layout, 0x04 in the RTL

Not run or not checked
----------------------

- The run was not made in a clean clone.
- The own checks ran as the list of ``make signoff``, not through the target
  itself. Flat timing, the IR-drop sum, the scan enable check and
  ``make handoff-check`` were not run on release 1.4's layout.
- The flow's slack after the ECOs is +4.5 ps for setup at SS, against
  +12.5 ps in sign-off.
