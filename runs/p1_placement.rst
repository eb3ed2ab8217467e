P1: first placement of both levels
==================================

Both levels were taken from synthesis to detailed placement with the flow of
commit 6a7be3a (scan flops, clock gates, 5% derates, 3% setup uncertainty,
ideal clocks). The top used the lane's placement-stage abstract and the kit's
typical-only SRAM views, so its figures are estimates.

.. image:: images/p1_lane_placed.png
.. image:: images/p1_top_placed.png

Before repair the lane missed by 50.6 ps (TNS -1,288 ps, 113 endpoints). The
worst path ended at ``u_terms.q_term[21]``, the g*g + e*h sum after a ripple of
small full adders, followed by Farrow and postdistorter partial products at -30
to -37 ps. Setup repair after the placement's annealing met it. The top missed
by 225 ps on the pass-through, whose two stages were up to 160 um apart, and by
47 to 66 ps on the family reset into the east output registers. The port
registers were then fenced into the west and east margins.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow estimate
     - Cells
   * - lane
     - +15.8
     - 0
     - +7.8
     - 0
     - 41,091
   * - top
     - +171.2
     - 0
     - -0.0
     - 126 (0.4% of the die)
     - 26,508

The run also showed that the lane pitch of 118.11 um put three of the four
lanes off the top's site grid and tracks. The channel is now the widest that
keeps the pitch a multiple of 0.432 um (11.826 um), and the floor plan check
holds it (commit 7cee671). Hold at placement is not meaningful with ideal
clocks.
