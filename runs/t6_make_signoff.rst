T6: make signoff end to end, with the divided trees brought forward
===================================================================

Commit 82f4167 puts both of the top's divided trees 5 ps under the lanes' own
ck_d2 insertion, with the routed gain measured in run T5 (28 ps on each), and
trims a divided clock that needs less than half a delay buffer by sizing its
root buffer. In run T5 ck_d4 stood at 696 ps at SS, 16 ps after the lanes'
ck_d2, and its pair with a coefficient register of lane 2 was 102.9 ps apart
against the 100 ps limit. Two scratch builds came first: at 10 ps under, ck_d4
needed no delay buffer and came to 663 to 679 ps routed, under the 664 ps
floor of its window; sizing the tap buffer in front of the divider moved it by
0.1 ps only, while sizing the root buffer behind the divider moves it by a few
ps for each size.

``make signoff SIGNOFF_FLAGS=--record CI_JOBS=8 THREADS=8`` then ran on a clean
clone of commit 8747963, beside the main checkout, with ``build/`` linked to an
empty folder. It took 114 minutes: 16 to rebuild both levels to GDS (layouts
byte-identical to the main checkout's build of the same commit: equal DEF and
netlist checksums), 33 for the lane's whole sign-off, 57 for the top's and 8
for the project's own checks.

.. image:: images/t6_top_routed.png

.. code-block:: text

   SIGNOFF PASS tumaco_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  gatesim      20 of 20 items passed, 383 s
   PASS  mutants      3 of 3 items passed, 848 s
   PASS  slack        36 of 36 items passed, 1583 s
   PASS  clocks       28 of 28 items passed, 2691 s
   PASS  sdc          22 of 22 items passed, 2693 s
   PASS  routing      6 of 6 items passed, 3374 s
   PASS  drc          3 of 3 items passed, 3376 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tumaco_lin: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's figures equal those of runs L2 and L3, and the lock check ran in
this clone, which lies beside the main checkout.

.. list-table:: The top's sign-off figures (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +17.4
     - +206.1
     - +274.0
   * - hold slack, func and shift
     - +21.5
     - +11.9
     - +7.2
   * - setup slack, shift
     - +1227.4
     - +1994.2
     - +2430.6

The project's own checks after the sign-offs:

.. code-block:: text

   clock_targets.tcl  every SS window and skew met: ck_d4 673.8 to 691.5 ps, ck_d2 684.0 to 690.7 ps,
                      worst crossing pair 85.8 ps (u_profile_loader.coef_data[20] to a lane-2 shadow
                      flop); FF insertion a listed miss (297 to 374 ps)
   threshold mix      PASS SLVT share 13.2% of 222665 cells, limit 32%
   simulations        dividers, four-state (RTL and netlist), scan shift of both levels pass; the
                      broken top chain fails as it must
   flat timing        FAIL setup_func_slow worst slack -2.4 ps, TNS -6.2 ps, 3 failing endpoints
                      (out_data[0], [9], [20]); every other session met
   ir_sum             PASS 1.202 % (8.41 mV) against the budget of 3.0 %

``make signoff`` therefore ended with an error, on the flat timing miss and on
the FF insertion, which the clock target script reports as a listed miss.

The flat miss
-------------

Sign-off times the top with each lane as a block, and reads the port budgets
from a register near the mean clock arrival of the top's own registers
(``u_capture_control.g_lane[3].word[1][3]``, at a mean of 602.6 ps): its
output setup slack on ``out_data[0]`` was +89.3 ps. Flat timing picks that
register over both levels, and took a register of lane 3; the same port then
missed by 2.4 ps. Its output register is clocked at 667 ps, late derate
included, and its path ran through two hold buffers (68 ps) that global
route's hold repair had put in while the port registers were still early. The
ECO's port clock balancing has since made them needless: the flow's hold slack
on that port was +221 ps. Commit bb32e9d has the functional ECO take out the hold
buffers on the output ports' chains (177 of them), take the wires off the nets
around them, and let its hold repair put back what a corner still needs. On
the flow's own extraction flat timing then read +13.5 ps at SS in functional
mode, with the worst path inside the top. Run T7 repeats ``make signoff`` on
that commit.
