T3: the top's first whole sign-off
==================================

``signoff run signoff/tumaco_lin.toml -j 8`` was run once on the routed top of
run T2 (commit cc91ae7), before its ECO, to find every class of violation.
The lane was judged through its routed views and its passing run L2.

.. code-block:: text

   PASS  size, design, bench, coverage, mutants, exceptions, constrained, sdc
   PASS  equiv, rtl, lvs, grid, power, placement, electrical, parasitics,
         corners, macros, antenna, ir (each failed only on a pending row
         that expected it to fail)
   OPEN  slack   fail setup/func/SS: -0.020886 ns, u_delay_tracker.drift[3] to
                 u_estimator.u_solver.load_drift[17]; 10 of 10791 endpoints
                 fail hold/shift/SS: -0.45357 ns, scan_enable to
                 u_capture_control.g_lane[0].slot[3][16]/SE; 1516 of 15003
   OPEN  clocks  fail port_skew/func/SS/ck_adc: 0.050663 ns (at most 0.047059),
                 u_sample_io.frame_data[15]/CLK; 15 of 119 port registers
   FAIL  structure  8 unread inputs (ahb_hburst, ahb_hprot and one more)
   FAIL  crossings  16075 crossings with no [[crossing]] entry
   FAIL  gatesim    train_start, closed_loop, ahb, resets, dividers fail on
                    both netlists from every start

Setup at SS misses on the one-cycle ck_adc to ck_d4 path into the
estimator's drift sum, which the scripted ECO of commit 91a0580 closes
(+11.4 ps in the flow's timing). Hold in shift mode misses because the top's
flow, unlike the lane's since run L2, has no hold repair with the shift
constraints, which hold ``scan_enable`` still in the functional ones. The
input port registers sit up to 51 ps from the port registers' mean, 4 ps over
the 5% limit. The unread bus inputs and the crossings are now listed in the
configuration (commit of this record) and have not been judged again.

The gate-level failures have two causes. The top's netlist makes ck_d2 and
ck_d4 with real flip-flops, so in a simulation without delays a divided-clock
register sees the new value of a ck_adc register launched on the same edge,
one cycle away from the balanced tree of the layout. The bench also drives the
AHB pins from a virtual interface, and the simulator settles gates fed by those
pins alone only once, so ID reads return 0. The first needs the crossings from
ck_adc into the divided clocks to hold their data across the divided edge,
which is an RTL change; the second a change of the bench.

Routing (0 router violations), DRC (0 violations on 216 of 1,078 windows) and
levels (the lane's run L2) also passed, again failing only on pending rows. The
run ended ``SIGNOFF FAIL`` with 10 checks passed outright. The top's own static
IR drop was 0.88% against its 2.0% share, so lane and top together drop 1.21%
of the 3% budget. Its lines and branches were 96.7% and 94.4% covered, and its
mutants 93% and 90% caught.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup slack, func (ps)
     - -20.9
     - +280.5
   * - hold slack, func (ps)
     - +17.4
     - +6.8
   * - hold slack, shift (ps)
     - -453.6
     -
   * - power on the bench workload, lanes and SRAMs included
     - 130.6 mW
     -
