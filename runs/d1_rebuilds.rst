D1: rebuilding the top after the SRAM deselection
=================================================

The SRAM deselection in shift (commit fdfc245) and the WAITING change (commit
8de2fff) each changed the top's netlist by a few gates, and each rebuild of the
top from its floor plan came out differently. Six rebuilds, all at 8 threads in
one clone, decided the flow changes below. The lane was the same in all of them,
byte for byte equal to run T7's (netlist, DEF and parasitics). Figures are the
flow's own reports at SS unless marked, and the clock target script
(``make clock-targets``) on the routed databases.

.. list-table:: Rebuilds of the top
   :header-rows: 1

   * - Commit
     - Change
     - Result
     - What followed
   * - b7de335
     - SRAM deselection alone
     - global route left 6 edges one track short by the stage's estimate, all
       on the outline of lane 2's reference SRAM; the detailed route stage
       stopped (``the global route has 6 congested gcell edges``)
     - single-track edges on memory outlines are counted apart (fa58726)
   * - fa58726
     - outline edges counted apart
     - 0 routing violations; setup +30.2 ps, FF hold +7.0 ps after the ECOs;
       the input port registers ``u_sample_io.frame_data`` at 645.5 ps, 0.5 ps
       over the window, after the ECO's port clock buffers
     - ck_adc tree raised by 10 ps instead of 25 (37ee7f3)
   * - 37ee7f3
     - ck_adc raise 10 ps
     - setup +11.4 ps; the reset synchronizer's first stage at 542.1 ps, under
       the window; worst crossing pair 97.2 ps
     - raise of 17 ps (ff3bc95)
   * - 8de2fff
     - raise 17 ps, WAITING change
     - global route -49.4 ps on the AHB write path into a capture SRAM (941 ps
       bound) behind eight hold buffers; after the ECOs -20.8 ps on a ck_d4 to
       ck_adc crossing into ``u_delay_tracker.step_skip[35]``
     - memories 40 ps earlier, port clock buffers for whole steps only
       (90ba89b)
   * - 90ba89b
     - memory offset, port clock rule
     - the memories' clocks already came after their target (726.6 to
       737.7 ps against 687.7 ps), so no buffer was added and the tree and
       the failure were those of the run before
     - memory offset taken out, raise back to 25 ps (2fe5210)
   * - 2fe5210
     - raise 25 ps, port clock rule
     - setup +15.8 ps, hold +20.3 ps, FF setup +283.5 ps, FF hold +7.2 ps after
       the ECOs; every SS window, skew limit and crossing pair met (top ck_adc
       571.8 to 630.4 ps, worst pair 98.7 ps); FF insertion the listed miss
     - hand-off views written from it (becafe0) and run T8

The hold buffers on the capture SRAMs' data pins serve the ck_adc capture
registers, launched at 342 ps at FF, into memories clocked at 448 ps, since
the memories' clock wires keep their delay at FF. They sit behind the mux that
the AHB write data shares, so the AHB path's bound is the top's tightest
setup in every rebuild. Moving the memories' clocks earlier needs a change to
the tree that feeds them, which was not made.

The worst crossing pair at SS, 98.7 ps in the last rebuild, runs from the
profile loader's coefficient registers (ck_d4) to lane 2's coefficient shadow
registers. It stands close to the 100 ps limit, and a rebuild that moves the
top's ck_d4 tree later by a few ps would break it.
