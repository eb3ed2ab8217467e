R4: release 1.3, the mended port, estimator and training control
================================================================

Run R4 built and signed off release 1.3. Its RTL mends five faults found at
the ports of release 1.2:

- READY lagged the family reset, so a write that met a short ``rst_n`` could
  end with ERROR and still take effect, and at a slow hclk go unanswered.
- The port took a write's data from HWDATA up to four edges into the data
  phase, after a master in reset may drive any value.
- The estimator stepped its cascades only in cycles with a valid pair, so
  invalid frames shifted the time index of every later term.
- CLAMPED came from the previous correction's N, and LOAD_FRAMES changed when
  the load frame was chosen, also when an ABORT then stopped the load.

The ID register reads 0x7475_0103. Every change is in the top's RTL, so the
lane is release 1.2's, rebuilt from the same files. The top is a new layout
from synthesis to GDS, not an ECO, with release 1.2's floor plan and pins,
and its abstract equals release 1.2's byte for byte. The run was made in this
repository's own checkout, whose build folder was empty at its start on a
newly laid machine, not in a clean clone. ``.ci/run`` passed on a clean clone
of commit 37a44ae (``CI_JOBS=4``, empty environment, beside the layout runs)
in 64 min 22 s.

.. list-table:: Steps and times (UTC, 2026-12-22 and 23)
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - Lane layout to GDS and views
     - ``make lane-final THREADS=8``
     - 3 min (23:36 to 23:39)
     - done, 0 router markers
   * - Lane sign-off and release bars
     - ``signoff run signoff/tumaco_lane.toml -j 5 --record``, then ``--release -j 6``
     - 29 min and 25 min (23:39 to 00:33)
     - SIGNOFF PASS, 27 and 28 checks
   * - First top layout of the mended RTL
     - ``make top-final top-eco THREADS=8``
     - 13 min (01:27 to 01:40)
     - functional setup -28.5 ps at SS after the ECOs
   * - Top layout with the tracker's multicycle (commit 94c0b5e)
     - ``make top-final top-eco THREADS=8``
     - 13 min
     - setup +14.1 ps; the top's sign-off (commit d0d9e0a) failed its netlist
       simulations of the training runs and was stopped
   * - Top layouts with the estimator window handed over at two other edges
     - ``make top-final top-eco THREADS=8``
     - 13 min each
     - the first failed the netlist simulations again (sign-off stopped); the
       second (commit 74928d6) passed them in a trial, and its global route
       left 37 congested gcell edges at the channel's mouth
   * - Top layout with the detailed route judged by its violations (commit
       d126de1)
     - ``make top-final top-eco THREADS=8``
     - 14 min (03:57 to 04:11)
     - done, 0 router markers; setup +14.2 ps, hold +7.4 / +6.1 ps at SS / FF
   * - Lane sign-off again, since the lane's GDS was streamed anew
     - ``signoff run signoff/tumaco_lane.toml -j 7 --record``
     - 43 min (04:05 to 04:48), beside the own checks
     - SIGNOFF PASS, 27 checks
   * - Top sign-off
     - ``signoff run signoff/tumaco_lin.toml -j 8 --record``
     - 48 min (04:48 to 05:36)
     - SIGNOFF PASS, 30 checks
   * - Own checks
     - the own-check list of ``make signoff``
     - beside the sign-offs; flat timing, the scan enable and the IR sum
       after the top's
     - all pass but the clock targets (below)

Causes and fixes
----------------

The first layout missed functional setup by 28.5 ps on
``u_delay_control.dly_abs`` to ``u_delay_tracker.step_skip[35]``. Five hold
buffers that the lanes' ``dly_abs`` pins need stood before the fork and added
70 ps to the tracker's path, which was timed in one ck_adc cycle. The tracker
precomputes a load's steps as a lane does and takes the ck_d4 load values only
in the cycles that end three and four ck_adc edges after the launch, so the
lanes' multicycle of three now covers it too, with the assertion
``steps_take_ck_d4_data_in_phase``.

The top's sign-off then failed its netlist simulations of ``train_start``,
``closed_loops`` and ``corrections``, with estimates a little off in the
synthesized and the routed netlist, while the RTL bench and the equivalence
check passed:

.. code-block:: text

   FAIL  gatesim      18 of 24 items passed
         fail synth/test=train_start: BENCH FAIL train_start: 1 mismatches, first:
         train_start: d_eps 352726059 d_drift 83110, expected 351816031 83195

In a netlist simulation without delays a divided clock fires after the ck_adc
registers have taken their new values, so the estimator's ck_d2 capture takes
the lanes' estimator words one ck_d2 cycle early. Release 1.2 defined the
window by those words and never saw it. The new ``est_window`` was timed apart
from them, so the two parted. Handing it over at an edge with no divided clock
changed nothing, which showed that the window's own path was not at fault. It
now leaves the reference readout one ck_d4 stage early and is taken by a
ck_adc register at the capture edge, as the lanes take ck_d4 data, so it
changes at the same ck_d2 edges as the lanes' words. A trial
``signoff run --only gatesim`` on that synthesis passed all 12 runs of the
synthesized netlist.

That layout's global route left 37 gcell edges short of tracks by the stage's
own estimate, at the mouth of the pass-through channel, where 515 slew buffers
on the estimator buses of lanes 0 and 1 had gathered. The router counted free
tracks on every edge, and a trial detailed route of that database ended with
0 violations in 11 s. A hard blockage over the mouth was tried and failed
detailed placement, since the mouth holds 107 fixed tap and end cells. The
detailed route stage now routes despite an overflow and stops when the router
leaves a violation.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tumaco_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tumaco_lin: 30 passed; not applicable: frozen, antenna, faults, record

The release bars (``--release``) passed on the lane (28 checks) and were not
run on the top. ``make handoff``, ``make handoff-check`` and
``make check-handoff-spoiled`` passed.

.. image:: images/r4_top_routed.png

.. list-table:: Before and after (sign-off slack in ps; TNS is 0 in every mode and corner)
   :header-rows: 1

   * - Figure
     - Run R3, release 1.2
     - Run R4, release 1.3
   * - Lane, setup, func, SS / FF; hold SS / FF
     - +3.8 / +143.5; +22.8 / +8.1
     - the same lane, the same figures
   * - Top, setup, func, SS / FF
     - +29.0 / +304.2
     - +19.6 / +292.1
   * - Top, hold, func and shift, SS / FF
     - +18.5 / +6.8
     - +1.5 / +4.6
   * - Flat (``make flat-timing``), setup func / shift, SS
     - +17.3 / +2,110.8
     - +17.3 / +2,156.3
   * - Flat, hold, both modes, SS / FF
     - +18.5 / +6.8
     - +1.6 / +4.6
   * - ``scan_enable`` arrival, SS / FF; shift setup slack, SS
     - 1,070.2 / 541.8 ps; +2,119.4
     - 1,095.2 / 551.5 ps; +2,165.6
   * - Cells of the four lanes and the top (threshold mix count); SLVT share
     - 225,295; 12.5%
     - 234,568; 12.8%
   * - Spare cells at the top
     - 3,322 (10.3%)
     - 3,333 (9.9%)
   * - Worst crossing pair, SS / FF (limit 100 ps)
     - 78.0 / 40.8
     - 100.2 / 51.4
   * - Insertion at SS, ck_d4, top (window 664 to 764 ps)
     - 663.7 to 680.4
     - 680.9 to 700.2
   * - Power on the bench workload, top; IR drop sum
     - 130.2 mW; 1.138%
     - 131.1 mW; 1.136%

The top's hold margin fell to +1.5 ps at SS, on a capture path into
``u_sample_io.frame_data[16]``. The raised ck_d4 tree of run C3 met the ck_d4
window, and with it one ck_d4 to ck_adc pair into lane 3, whose ck_adc branch
is the earliest of the four lanes, went 0.2 ps over its 100 ps. Sign-off
times that path as a multicycle of four and passes it.

Own checks
----------

.. code-block:: text

   clock targets  SS: every insertion window and skew limit met;
                  FAIL crossing_slow 390835 pairs, worst 100.2 ps (u_profile_loader.coef_data[43]
                  to u_lane3/u_bank.g_slice[3].g_used.g_field[2].g_stored.shadow[11]), limit 100 ps
                  PASS crossing_fast worst 51.4 ps
                  FF: insertion 300.5 to 374.7 ps, FAIL on every window, the listed miss
   threshold mix  PASS SLVT share 12.8% of 234568 cells, limit 32%
   simulations    DIVIDERS PASS; SIMX PASS (RTL, and both final netlists); SCAN PASS (lane and
                  top chains); SRAMs: none selected or written in 1546 shift cycles; the broken
                  top chain gives SCAN FAIL, as it must
   flat timing    setup func +17.3 / +244.8 ps, hold func +1.6 / +4.6 ps,
                  setup shift +2156.3 / +2910.3 ps, hold shift +1.6 / +4.6 ps at SS / FF
   ir_sum         PASS 1.136 % (7.95 mV) against the budget of 3.0 %
   scan enable    PASS arrival 1095.2 ps (SS), 551.5 ps (FF), 31194 scan enables;
                  setup +2163.0 / +2915.6 ps, hold +109.5 / +61.1 ps
   floor plans    lane and top: every item passed (top 35 passed, 0 failed), revision 0x03

Not run or not checked
----------------------

- The top's release bars (``signoff run --release``).
- The own checks ran as the list of ``make signoff``, not through the target
  itself, and part of them beside the sign-offs.
- A bench run of a SOFT_RESET write whose data phase meets ``hresetn``.
