L3: the lane rebuilt from the repository and signed off again
=============================================================

The machine was replaced between sessions, so the lane was rebuilt from the
committed files with ``make lane-final`` (about 10 minutes on 8 threads) and
signed off whole again with ``signoff run signoff/tumaco_lane.toml -j 8
--record`` (29 minutes) on commit 55b3387. Every figure that the run wrote to
``runs/signoff.csv`` equals run L2's, so the rebuilt layout is the same.

.. image:: images/l3_lane_routed.png

.. code-block:: text

   PASS  slack        30 of 30 items passed, 316 s
   PASS  clocks       13 of 13 items passed, 1131 s
   PASS  bench        13 of 13 items passed, 1238 s
   PASS  gatesim      20 of 20 items passed, 1509 s
   PASS  drc          3 of 3 items passed, 1553 s
   PASS  mutants      3 of 3 items passed, 1677 s
   PASS  ir           2 of 2 items passed, 1749 s
   SIGNOFF PASS tumaco_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run was made from a clean work tree of the commit outside the main
checkout, where the locked limits' source is not reachable, so ``lock`` was not
applicable in it. ``make ci`` runs the lock check.

Two earlier whole runs of the same layout failed, and neither was kept:

- The first ran in a checkout with uncommitted edits to the top's testbench,
  which the lane's power and gate-level runs use. Its bench, power and IR
  checks failed on the half-edited bench. Whole runs are now made from a clean
  work tree.
- The second, on commit b32655b, failed gatesim 0 of 20. The lane's gate-level
  runs simulate the top's RTL around the lane netlist, and the top's new status
  counter assertion fired from the all-ones start, before any reset had loaded
  the copies it watches. Commit 55b3387 arms it, and the capture word
  assertion, with ``checks_on`` as the top's other assertions are. The
  separate run ``--only gatesim`` then passed 20 of 20.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - L3
   * - setup slack, func, SS / FF (ps)
     - +10.5 / +157.6
   * - hold slack, func, SS / FF (ps)
     - +16.5 / +9.7
   * - hold slack, shift, SS / FF (ps)
     - +16.4 / +9.5
   * - lines / branches covered
     - 95.8% / 91.4%
   * - mutants caught, all / control
     - 90% / 90%
   * - utilization, routed
     - 63.2%
   * - static IR drop
     - 0.33%
   * - power on the workload
     - 20.5 mW
   * - synthesized cells
     - 39,095
