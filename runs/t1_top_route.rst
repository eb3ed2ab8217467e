T1: the top's first global route on the routed lane's views
===========================================================

With the flow of commit 8573766 the top was given its clock tree and global
route against the routed lane's LEF and Liberty views.

.. image:: images/t1_top_global_route.png

Global route left 3,187 edges short (9,431 tracks) at x 220 to 260 um and
y 60 to 140 um, and setup at SS was -64.2 ps (47 endpoints, TNS -1,168.6 ps).
At placement the estimate had been 126, because the placement-stage abstract
left M3 and M4 open over the lanes. The routed lane's LEF blocks M1 to M6 over
the whole lane, so every lane bus must leave the lanes' north edges through the
4 um between the lanes and the SRAM band, where the SRAMs block M1 to M4, and
the pass-through's 512 wires and 256 first-stage flops share the channel with
it. The outline had about 20 um of spare height under the north edge, since its
height is set by the lane row's width at 2.2:1. The fix moves that height
between the lanes and the SRAM band, as a routing strip for the lane buses.

The tree builder also balanced the lanes by their Liberty clock latency (about
370 ps) instead of the routed lane's own insertion (263.7 ps), which left the
top's ck_adc registers at 628 to 648 ps and its ck_d4 registers at 762 to
906 ps. Detailed routing was not started.
