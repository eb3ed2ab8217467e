=============
Design review
=============

The plan was reviewed before any design work, against the requirements alone.
Each fault was shown with a concrete failing case. Rows R1 to R11 come from
that review. Rows R12 to R16 come from a second review of the amended plan,
which covered the delay loads, the training reference, the dividers and the
port budgets. Every fix is now part of the specification. Rows R17 to R24 come
from the review of release 1.1's change (the STATUS busy bits and the ECO that
makes them), by one reviewer who had no part in it and got the requirements,
the plan and the change. Rows R25 and R26 record the changes of release 1.2
as they were made. Rows from R27 on come from the review of release 1.2's
changes by one reviewer who had no part in them and got the requirements, the
plan and the change. Rows from R36 on come from a second review, by the same
reviewer, of the changes that landed after it: the shift hold stage's check,
the top's shift ECO at the slow corner, the router marker re-route, the spare
group and revision pair checks, and the top pin table. Row R45 is a finding of
the second review of the amended plan that the table had left out. Row R49 is
a fault that the SOFT_RESET cases of the ``port_resets`` run found, and row
R50 two faults of the port and register description that the
``abort_windows`` run found.

Bench runs are named by their ``+test`` plusarg, as in the test plan. Each
row says whether its test passes on the current design, and what part of the
case is not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - The wrap actions were reversed. At +300 ppm with an offset of 3.9, F
       passes 4 at cycle 84. Wrapping to 0.0008 moved the read position from
       328.0004 to 335.9992, skipping a frame, and the planned ``out_valid``
       low dropped another, so each wrap lost 8 samples. At -300 ppm a frame
       was repeated.
     - high
     - Passing 4 skips one reference frame with ``out_valid`` high. Falling
       below 0 holds ``out_valid`` low for one cycle.
     - ``wrap_up`` and ``wrap_down``: 20 wraps each at +300 and -300 ppm,
       every cycle bit-exact against the model, with the skip and hold
       counters of every lane checked (passes)
   * - R2
     - A wrap inside a capture or training window put the reference, the time
       index and the captured pairs one frame out of step. At +300 ppm F wraps
       every 3,333 cycles, so about 31% of windows held one, and the Newton
       step loaded garbage.
     - high
     - A window starts only at a frame from which F cannot wrap within 1,024
       frames. A drift of 976 ppm or more is refused with a status flag.
     - ``train_start``: a wrap 520 frames into the stimulus, training asked
       for at frame 120, the window starts after the skip and the Newton
       results match the model bit for bit (passes)
   * - R3
     - The delay load ignored the time since the window's start. Loading about
       1,360 cycles after the window's first sample left the delay 1.6 samples
       off at 300 ppm, and the loop never converged.
     - high
     - The correction is extrapolated to the load frame with ``4*N*d_drift``
       and loaded in the same cycle in all lanes and the top.
     - ``closed_loop``: 300 ppm and 0.3 sample late, two rounds of training
       and load. The model's error at the load frames goes 1.80, 0.20 and
       0.005 sample, and the design's meets the 0.01 limit (passes)
   * - R4
     - A lane's own delay ``F + l*drift`` leaves [0, 4) near a wrap. At +300
       ppm lane 3 read 4.0003 as 0.0003 and interpolated four samples off. At
       -5e-5 per sample lane 3 needed the next frame's sample a cycle before
       it arrived.
     - high
     - Signed integer part from -1 to 4, a six-position window select and one
       frame of lookahead. Latency becomes 20 of 22 cycles.
     - ``wrap_up`` and ``wrap_down``: every lane bit-exact in every cycle,
       the frames next to each wrap included (passes). The assertion on
       unregistered window samples was not written, because the bit-exact
       comparison shows any such read
   * - R5
     - The dividers were held in reset, so ck_d2 and ck_d4 had no edge during
       the synchronous reset and their domains left it unknown. The lanes also
       left reset two cycles after the top, so a frame in the first cycle
       after reset was dropped.
     - high
     - Dividers run during reset. A reset sequencer holds the reset over two
       ck_d4 edges and releases it at a ck_d4 edge. Lanes and top port
       registers get equal reset stages.
     - ``make sim-xprop`` (four-state, from all-X, ``rst_n`` low for 32
       cycles, on the RTL and on the synthesized netlists), ``make
       sim-dividers`` (after ``rst_n`` and after soft resets), and the bench's
       ``resets`` and ``dividers`` runs with a frame in the first cycle after
       reset and ``rst_n`` in mid profile load (all pass)
   * - R6
     - The AHB handshake into ck_d4 hung or repeated under resets. A read
       during ``rst_n`` waited for an acknowledge that never came, a soft-reset
       write could be seen again after the reset, and ``hresetn`` alone could
       leave a handshake that completed the next access at once.
     - high
     - A datapath-ready flag on hclk, ERROR while it is clear, the soft-reset
       bit on hclk, and both ends of the handshake cleared by either reset. A
       transfer caught by a reset ends with ERROR.
     - ``resets``: a read during ``rst_n`` (ERROR within two cycles), a
       soft-reset write followed by a read in the next cycle, and ``hresetn``
       between request and acknowledge, then an access in the first cycle
       after it (passes)
   * - R7
     - The outline could not hold a lane plus the capture SRAM. A 77.5 um lane
       in a row-first outline gave a height of 157 um against 163.5 um needed.
       The planned M4 exchange over the SRAMs was impossible, because they
       block M1 to M4.
     - high
     - The fix stands, extended after the first full synthesis. The height is
       the larger of the stacked height ``L + 93.08 um`` and the row-fit height
       ``(4L + 58.16 um) / 2.2``, and the width is ``2.2 H``. Height first
       alone fails once ``L`` exceeds 81.45 um. At the lane of 106.11 um it
       gave a width of about 438 um, short of the 460.44 um lane row, so the
       row-fit height of 219.36 um governs (482.922 by 219.51 um). The exchange
       runs above the lanes and over the SRAMs, which block M1 to M4 only.
     - assertions in the top's floorplan script (2.2:1 within 0.002, channels
       at most 12 um, port-register margins) and the floorplan check
       ``scripts/check_floorplan.tcl`` with its lane and top targets (square
       lane core, 58% setting, outline, lane row, SRAM columns, halos, pin
       edges), which pass at every landing. Sign-off's macro check (inside
       the die, on grid, no overlap, supply, and the SRAMs' LEF, Liberty and
       model alike) passes in runs T5 to T7, T9 and R1
   * - R8
     - The plan built a Gauss-Newton step where a Newton step is required.
       Without the second derivative and the ``e*h`` sums the step differs
       whenever the error is large, as on the first step from drift 0.
     - medium
     - The lanes add the second-derivative Horner chain and send ``e*g`` and
       ``q = g*g + e*h``. The top sums ``q`` with weights ``n^0`` to ``n^2``.
     - ``train_start`` and ``closed_loop``: EST_EPS and EST_DRIFT of a
       Newton step bit-exact against the model's on the same capture
       (passes)
   * - R9
     - Partial AHB writes to wide SRAM words were lost or corrupted other
       words. A single-slice write never committed and a later write committed
       stale slices.
     - medium
     - Every write is a read, merge and write of the whole word, merged by
       HSIZE and byte lane.
     - ``ahb``: a middle byte, a halfword and a WRAP8 burst starting mid-word
       in capture, reference and profile words, each read back with its
       neighbours (passes)
   * - R10
     - The 257 pass-through input pins do not fit the 12 um channel mouth on
       M5 alone (117 places at two-track spacing), and pins left free on the
       south edge land under the lanes.
     - medium
     - The fix stands. Pins are confined to the 12.00 um mouth on M3, M5 and
       M7 at two-track spacing, which give 387 places. The placement run
       put 110 on M3, 81 on M5 and 66 on M7.
     - the floorplan check (every ``pt_in`` and ``ck_pt`` pin in the mouth on
       M3, M5 or M7, two-track spacing, both stages in their fences) passes.
       The top's global route leaves no edge over the real track count in
       runs T5 to T7, T9 and R1 and none in the channel, and the routed top has 0
       routing violations in sign-off
   * - R11
     - The insertion targets cannot hold at FF (cells 0.5 to 0.6 times as
       slow, one RC set), and the plan had made them slow-corner figures with
       an invented 5% tolerance.
     - medium
     - The window is the 100 ps skew limit centered on the target. The tree is
       built to the SS figure and the FF figure is listed as a miss with its
       cause.
     - ``scripts/clock_targets.tcl`` at both corners, against 545 to 645 ps
       and 664 to 764 ps, on the routed top and lanes. In run R1 every SS
       window and skew limit was met (worst crossing pair 98.7 ps); the FF
       insertion is the listed miss
   * - R12
     - A delay load applied modulo 4 moved the output by four samples with no
       skip or hold. With F = 0 and a true offset of -0.1, the load was 3.9,
       and the previous frame was output again without any status.
     - high
     - Corrections are signed deltas applied through the ordinary skip and
       hold rules, so a crossing of 0 or 4 skips or holds one frame and is
       counted. Absolute loads are used only for initialization.
     - the lane's unit harness (``tests/lane/run_unit.sh``): one correction
       that crosses 0 and one that crosses 4, with the hold or skip, its
       counter and every output bit-exact against the model (passes). At the
       top, ``corrections``: a trained correction that crosses 0 (one hold)
       and one that crosses 4 (one skip), every output cycle bit-exact
       against the lane and estimator models and every lane's SKIPS and HOLDS
       read back (passes on the RTL and the netlists)
   * - R13
     - Nothing aligned the stored training reference with the stream. A window
       starting at frame 700 compared the output with reference frame 0, so
       the Newton step worked on an error that had nothing to do with the
       delay.
     - high
     - A reference-grid frame counter ``m`` from the release of ``rst_n`` (+1
       per frame, +2 on a skip, +0 on a hold), a training signal with a period
       of 4,096 samples, a ``REF_PHASE`` register, readout at
       ``(m + REF_PHASE) mod 1024`` rotated within the word, and the window's
       first frame reported in a register.
     - ``train_start``: nonzero ``REF_PHASE``, a skip before the window,
       TRAIN_M0 read back and the Newton results bit-exact against the model
       (passes)
   * - R14
     - A skip dropped the skipped frame's drift. The delay lost 0.0004 sample
       per skip at 100 ppm, a whole sample after about 2,500 skips.
     - medium
     - On a skip F advances by ``8*drift - 4``. ``N`` counts reference-grid
       frames, skipped ones included and holds excluded.
     - ``wrap_up``: 20 skips at +300 ppm bit-exact against the model, which
       applies ``8*drift - 4`` (passes). ``corrections``: a round at 100 ppm
       with a skip between the training window and the load, LOAD_FRAMES
       counting the skipped frame, bit-exact against the model (passes)
   * - R15
     - Clearing the running divider at reset could give a ck_d4 period of
       three ck_adc cycles, which static timing never checks, so an SRAM write
       at the reset edge could corrupt a profile.
     - high
     - The count runs through soft resets. While the synchronized ``rst_n`` is
       low, and for four cycles after it rises, the count is held at 0, which
       can only lengthen a period and leaves it known in a four-state
       simulation. The reset release is aligned to the count.
     - ``make sim-dividers``: ``rst_n`` asserted at each of the four count
       values, for 32 cycles, 2 cycles and a one-cycle glitch, and no ck_d2 or
       ck_d4 period ever short (passes). ``ordering``: an AHB profile write
       with ``rst_n`` falling at each ck_adc cycle of the access, 48 times
       with a 2-edge and 48 times with a 9-edge pulse, every word read back
       either written whole or unchanged, as the specification states, and no
       other byte changed (these checks pass on the RTL and the netlists)
   * - R16
     - Referred to the ck_adc port, the 470 ps output budget cannot close. The
       output register is clocked 500 ps or more after the port, beyond the
       471 ps that the budget leaves.
     - high
     - Port budgets count from the mean clock arrival at the port registers,
       as sign-off measures them. The constraints and the integration notes
       state this.
     - the early sign-off of both levels holds the constraints to the port
       budgets at every landing (passes). Sign-off's timing of the routed top
       meets every port budget in both modes at SS, TT and FF in runs T6, T7,
       T9 and R1 (output setup at SS +194.6 ps in run R1), and flat
       timing across both levels passes in runs T9 and R1
   * - R17
     - The patched bench still expected release 1.0's gap. Its ``ordering``
       run read STATUS in the period of the PROFILE_DONE set and wanted
       PROFILE_BUSY clear, so release 1.1 failed it, and no run checked the
       ends of CAPTURE and TRAIN.
     - high
     - The bench patch of release 1.1 expects the busy bit in that period, and
       ``ordering`` polls STATUS on every transfer from each command's start
       to its done bit (see the verification description).
     - ``ordering`` on release 1.1's RTL passes (bench 17 of 17 items in run E3), and on release 1.0's RTL with release 1.1's bench it fails with 8 mismatches. From release 1.2 the polls are the bench's ``status_polls`` run
   * - R18
     - The command rules tied CMD refusal and SRAM ownership to the busy bit.
       In release 1.1 a CMD write or an owned-SRAM access served in the done
       period is taken while STATUS still shows the busy bit, so the text
       contradicted itself.
     - medium
     - The interface description ties refusal and ownership to the command's
       steps, which end one period before the busy bit clears in release 1.1.
       The RTL is unchanged there, as the change intends.
     - none in the bench. The reviewer's own bench of the register bank and
       command units showed the outcome, and the text now states it
   * - R19
     - An ABORT served in the command's last step or in its done period comes
       too late. The command completes and its done bit sets, while the text
       said that an ABORT never sets one.
     - medium
     - Behaviour kept, as the change must keep every ABORT outcome. The
       interface description now states these endings for both releases.
     - ``abort_windows`` passes. An ABORT served in the last step or in the
       done bit's period of a TRAIN or a PROFILE_LOAD lets the command
       complete with its done bit (and CORRECTED), in 6 ABORTs for each
       command
   * - R20
     - In both releases an ABORT served in the three periods before a
       TRAIN's last step still loads its correction with no TRAIN_DONE or
       CORRECTED, and one near a PROFILE_LOAD's end can still load the
       profile's delay or apply its coefficients with no PROFILE_DONE
       (``correction_load`` and ``abs_request`` are not gated by ABORT).
     - medium
     - Kept as release 1.0 behaves, since the change keeps ABORT outcomes. The
       interface description now gives these windows. Gating both requests
       with ABORT is left to a later release and listed as a weakness.
     - ``abort_windows`` passes. It serves an ABORT in each ck_d4 period
       near the end of both commands. A TRAIN aborted in the three periods
       before its last step loads its correction with LOAD_FRAMES and
       CLAMPED as the reference round and no TRAIN_DONE or CORRECTED. A
       PROFILE_LOAD aborted in the third period before its last step loads
       the delay alone, and in the second or first the delay and the
       coefficients, without PROFILE_DONE. Earlier ABORTs load nothing
   * - R21
     - The ID register reads 0x7475_0100 in both releases, so software cannot
       tell a release 1.1 part from a 1.0 part by reading it.
     - medium
     - Not changed in release 1.1, whose ECO is kept to the STATUS bits. The
       interface description tells software that serves both releases to wait
       for the done bit, which works on each. Release 1.2 reads its own ID
       (R25).
     - none for releases 1.0 and 1.1
   * - R22
     - The point search of the ECO signs nets by random sampling and takes
       every matching entry. On small made-up netlists it accepted nested
       entries (a loop) and a net that equals busy only on most samples, and
       only the proof after the layout caught them.
     - low
     - The netlist with the edits made is now proved equal to the patched
       synthesis before the layout takes them, so a wrong point stops the
       flow at once. The search itself is unchanged.
     - ``make eco1-points`` (the proof passes on release 1.0's netlist), and
       the proof after the layout
   * - R23
     - The frozen targets (3 cells, 11 nets) matched the run's own figures
       and no record derived them.
     - low
     - The run record of the ECO derives them from the points, one gate for
       each status bit and three or four nets for each by polarity.
     - sign-off's frozen check (6 of 6 items in run E3: 3 cells added, 0 moved or removed, 11 nets rerouted) and the goals on these figures
   * - R24
     - The new text said that the busy bit sets in the period after the CMD
       write (it sets in the second), and that a STATUS read at a command's
       end can show both bits (it cannot).
     - low
     - Both corrected in the interface description.
     - none needed
   * - R25
     - Release 1.2 would still read 0x7475_0100, so software could not tell it
       from releases 1.0 and 1.1. The ID was a constant folded into the read
       logic, so a later metal-only revision could not change it without new
       cells.
     - medium
     - ID bits 7:0 are a revision field, 0x02 in release 1.2 (0x7475_0102).
       Each bit is taken from one of a pair of kit tie cells. Synthesis keeps
       both cells of every pair, and the floor plan sets them dont_touch, so
       a metal change can set any bit. The top's scan stitch stage, right
       after global placement, places the unused cell of each pair beside
       the used one, and detailed placement can move both again (R33).
     - bench: ``ahb`` and ``resets`` read the ID field by field and expect
       0x7475_0102. The top's bench passes on release 1.2's RTL (17 of 17
       items), and on release 1.1's RTL the ID reads are its only failures.
       Built from
       that RTL, the synthesized top and each layout stage of the top, floor
       plan to ECO, held the 16 tie cells with each used one reaching its ``ahb_hrdata``
       bit. The pair placement, tried alone on that build's global
       placement, left each pair 0.16 to 0.29 um apart after legalization
       and stopped on a copy with one cell removed
   * - R26
     - Release 1.1's STATUS rule existed only as a patch under ``eco/``,
       applied to a copy of the RTL. Release 1.2, built from the RTL as it
       stands, would have gone back to release 1.0's gap, in which a STATUS
       read in the done bit's period sees neither bit.
     - high
     - The patches of release 1.1 are applied unchanged to the RTL and the
       bench (commit f0b356a), so release 1.2 keeps the busy bit set through
       the done bit's period.
     - ``status_polls`` and ``ordering`` on the release 1.2 RTL pass, and
       both fail on release 1.0's RTL

   * - R27
     - The metal-only change that the spare mix is sized for does not close
       row R20's TRAIN windows. ``correction_load`` is high in LOAD_SEND, and
       ``dly_load`` carries the correction to the lanes in the next period,
       LOAD_TAKEN. An ABORT served in LOAD_SEND raises ``abort`` in
       LOAD_TAKEN, and one served in LOAD_TAKEN raises it in LOAD_FINISH.
       Gating ``correction_load`` with ``abort``, held for one more period or
       not, therefore comes after the load in both cases. The delay is still
       loaded while TRAIN_DONE and CORRECTED stay clear. Only an ABORT served
       in LOAD_WAIT is caught.
     - medium
     - open. Proposed: decide the outcome first and write the bench case (an
       ABORT served in each of the last four periods of a TRAIN, and of a
       PROFILE_LOAD whose profile carries a delay), then size the change that
       passes it. One such change takes an ABORT served from LOAD_WAIT on as
       too late, so that the command completes with its done bit and
       CORRECTED, as the loaded delay shows. Count that change's cells against
       the group mix in the specification's Size of a change.
     - none for the change. Found by following the training control and
       delay control RTL period by period. The bench case that the proposal
       asks for is ``abort_windows``, which passes on the RTL as it stands
   * - R28
     - ``make scan-enable-timing`` judges only one path group.
       ``find_timing_paths -group_path_count 1`` returns the worst path of
       each group in group order, and the script takes the first. In a small
       STA case built like the shift constraints (one register on each of
       ck_adc, hclk and ck_pt, the 10 ns bound from ck_adc to hclk, the kit's
       SS views), the first path was the bounded ck_adc to hclk path at
       +3,854.9 ps of setup, while the hclk and ck_pt registers had
       +3,554.9 ps. With ``-sort_by_slack`` the worst came first. For hold the
       ck_adc group comes first, so hclk into ck_pt (80.6 ps required at FF)
       and hclk into hclk are never judged. A tree that gave the ck_pt chain
       an early enable would pass.
     - medium
     - The script takes the least slack over every returned path, for setup
       and for hold (commit c1ce44c). No spoiled case whose limit only a second
       group's path misses has been written.
     - ``make scan-enable-timing`` on the merged build; the small STA case
       above showed the order
   * - R29
     - No run covers the scan enable goals and the spare cells together on the
       layout as merged. Run N1 built the tree without spares. Run A1 then put
       3,344 fixed spare cells among the top's logic ahead of the tree, but ran
       neither the top's ECO stages, ``make scan-enable-timing``, the shift
       simulations, flat timing nor any sign-off of the top. N1 left 99 ps of
       the 1.2 ns arrival budget at the top (1,101.0 ps) and +61.5 ps of hold
       at FF. The logic, equiv and rtl checks that must take the spares
       through their written reasons ran on the lane alone, while the top
       holds 304 unclocked spare registers and eight revision tie cells with
       open outputs.
     - medium
     - Run R3 built both levels from one commit with the tree and the spares
       together and signed both off in full. ``make scan-enable-timing`` gave
       1,070.2 ps of arrival at SS and +125.6 / +58.1 ps of hold at SS / FF,
       and the logic, equiv and rtl checks passed on both levels with their
       spare cells and the top's revision tie cells.
     - run R3: ``make signoff`` (SIGNOFF PASS for the lane and the top, the
       scan shift simulations of every chain, flat timing in both modes)
   * - R30
     - ``make signoff`` and CI leave out the new layout checks. The project
       checks of ``make signoff`` do not include ``scan-enable-timing``,
       ``lane-check`` or ``top-check``, and CI checks spares only on the lane's
       spare stage, before detailed placement, the tree and repair. The top's
       spread failure in run A1 (59 cells up to 24.49 um from a group, nearly
       all repair buffers) showed only on the placed top, so a later change
       that brings it back, or an arrival over 1.2 ns, passes CI and
       ``make signoff``.
     - medium
     - ``make signoff`` runs ``scan-enable-timing``, ``lane-check`` and
       ``top-check`` with its other project checks (commit c1ce44c).
       ``lane-check`` and ``top-check`` now run the floor plan check on the
       final lane and the top after its ECOs as well as on the placed
       databases, and CI runs it on the final lane as well as on the spare
       stage. The utilization item leaves fill cells out, so that it reads the
       final lane.
     - the project checks of ``make signoff``; on the build of commit eb2b76e
       the check passes on the final lane (25 items, utilization 64.0%) and
       on the top after its ECOs (36 items)
   * - R31
     - The lane's sign-off slack miss from run A1 (setup/func/SS at -1.4 ps,
       ``div_phase[1]`` to ``held_ref_data[31]``) stands open for release 1.2
       in the run record, but ``signoff/pending`` has no row for it.
       ``make signoff`` on release 1.2 therefore ends the lane with SIGNOFF
       FAIL rather than OPEN, and the miss is not listed where the project
       lists its misses.
     - medium
     - No row, since the miss did not come back. Built with the scan enable
       tree and the spares together, the lane's timing sign-off passed 30 of
       30 items, with +3.8 ps of setup at SS on ``div_phase[0]`` to
       ``held_ref_data[51]``, a port path that hold buffers fill from the other
       side. The margin is thin, and the release run's sign-off decides it.
     - the lane's timing sign-off on the merged build
       (``signoff run signoff/tumaco_lane.toml --only timing``)
   * - R32
     - The shift-mode slew step of the top's ECO takes every INV or BUF driver
       of a net over the slew limit and replaces it with the x8 size, with no
       exception for the tree. For a tree BUFx12f or BUFx16f that is a
       downsizing. Because the tree is dont_touch, ``replace_cell`` stops with
       ODB-0368 (seen on a dont_touch BUFx16f in the place-and-route tool), so
       a tree net over the slew limit after routing stops the top's ECO
       without naming the tree.
     - low
     - The step now stops before any resizing when a tree cell drives a net
       over the limit, with a message that names the tree net, since only the
       tree script sizes it.
     - none in the project. The ``replace_cell`` case above showed the stop.
       No layout has had a tree net over the limit, so the new stop has not
       been seen to fire
   * - R33
     - Nothing holds the revision tie pairs together after the scan stitch.
       The spare stage takes only fixed cells as obstacles, and the pairs are
       only placed, so a group can land on a pair. Detailed placement then
       pushes the two cells apart, and each later legalization can move them
       again. No floor plan check or stage report looks at the pairs, so a
       pair split by a group width (4.482 um) or more passes. Row R25 still
       says that the pair script is not called by a stage, and its 0.16 to
       0.29 um comes from a trial without spares.
     - low
     - Check done, flow open. ``revision_pairs``, an item of the top's floor
       plan check, requires both tie cells of each of the 8 bits, with their
       centres no farther apart than the reach that the spare plan allows a
       metal change (15 um). Exactly one of them must drive logic and reach
       the D input of the register that drives its ``ahb_hrdata`` bit through
       buffers or inverters, and the other's output must be open. The pairs
       do not abut: at the scan stitch and spare stages every pair abutted,
       and the detailed placement stage moved the cells of bits 0, 2, 4 and 6
       up to 3.2 um apart, in two rows for seven of the bits. Keeping the
       groups off the revision cells and fixing each pair in place after
       detailed placement are still open. Row R25 is up to date.
     - ``make check-revision-pairs-split`` moves bit 3's TIEHI 30 um and
       removes bit 5's TIELO on a copy of the placed top, and passes only if
       ``revision_pairs`` names both. It passed. On a build of commit 8ec52ed
       the item passes on the placed top (widest pair 3.19 um) and on the ECO
       layout (3.24 um). All 16 cells are there, the layout reads revision
       0x02, and each used cell reaches its ``ahb_hrdata`` bit. A first
       version of the item, which required one row and at most a cell width,
       failed on seven of the eight pairs
   * - R34
     - ``spare_spread`` takes a group's centre as the middle of its cells'
       bounding box, and needs only the right number of cells. A group whose
       register stands 30 um from its gates has a centre between them and
       passes, while no change can use its cells together. ``spare_mix``
       checks the cell types alone.
     - low
     - ``spare_groups``, an item of the floor plan check of both levels,
       requires each group's cells to abut in one row, with the group's box
       exactly as wide as the planned cells (4.482 um, summed from the kit's
       cells).
     - ``make check-spare-groups-split`` moves one register of the placed lane
       30 um east and passes only if ``spare_groups`` fails. It passed, with
       ``spare_groups`` naming ``spare_4_4`` while ``spare_spread`` still
       passed. On a build of commit 8ec52ed the item passes on the lane's
       spare stage, placed and final layouts (64 groups) and on the top's
       placed, final and ECO layouts (301 groups)
   * - R35
     - The shift hold stage's comment says that scan enable's hold paths are
       repaired there, but every tree net is dont_touch, so the hold repair
       passes them by and the stage ends normally with any miss left. Only
       sign-off's timing and ``make scan-enable-timing`` (one path group,
       R28) would show it.
     - low
     - The stage now reports the worst shift-mode hold slack from
       ``scan_enable`` at each corner after the repair and stops below zero,
       and its comment says that the tree is only checked there.
     - the shift hold stage on run C2's build of commit 8ec52ed, run
       again with the check: +86.5 / +41.9 ps (lane) and +155.4 / +49.9 ps
       (top) at SS / FF, with the same database as without it. The stop has
       not been seen to fire
   * - R36
     - The marker re-route in ``flow/route_markers.tcl`` blocks the marker's
       layer along the whole edge of the block that the marker touches. For
       a marker on a block's north or south edge (line 52) the strip runs the
       block's whole width. A lane's 477 pins are on its north edge, 361 of
       them on M3, so a marker at one lane pin on M3 covers every M3 pin of
       that lane and the routed wires on them during the re-route. The marked
       net's new guide (lines 83 to 95) then spans the lane's whole width plus
       1 um on every layer up to M7. The strip also acts on nets that are not
       marked. In the build of commit 1e19668 the re-route of ``pt_in[251]``
       left two M6 markers on ``pt_in[151]`` against the strip itself, at
       x = 235.417 um, and they stay in the stage's ``route_drc.rpt`` although
       the checker found none once the strip was lifted.
     - medium
     - Partly done. Each round's route now writes its own report
       (``route_markers_N.rpt``), so ``route_drc.rpt`` keeps the route before
       the strips. Open: confine the strip to the marker's extent along the
       edge plus a few tracks, never on a layer that carries the block's pins
       on that edge, and widen the guide by the same extent alone. No build
       since has had a marker to re-route, so a changed strip could not be
       tried on a real case.
     - none. Found by reading the script. The ``pt_in[151]`` markers are in
       the functional ECO's report and log of that build, where the checker
       then found 0
   * - R37
     - The marker loop stops after three rounds with markers left and only
       prints how many (line 107), so the top's ECO goes on to fill and save.
       A marker whose sources name no signal net (an obstruction or a cell
       alone, or a supply net) gets no change, yet each round routes the whole
       die again, so such a marker costs three full routes and stays. An
       error inside a round (line 66) leaves that round's strips in the
       session, but the stage then stops before saving, so no strip reaches
       a database.
     - low
     - The stage now stops when markers are left after the re-routes, and
       leaves the loop at once, before any route, when no marker names a
       signal net (commit eb2b76e).
     - ``make check-route-markers-left`` runs the re-route on the final lane
       with a stand-in router that writes the same marker on every check. It
       stops at once for a marker between the supply nets and after three
       rounds for one on a signal net. It passed
   * - R38
     - The top's shift ECO now runs at the slow corner alone, so in shift
       mode nothing before sign-off looks at FF after routing. The check of
       every changed cell (line 301, "at both corners") and the refusal of a
       repair that spends the hold margin (line 324) run at SS only, and the
       stage's summary has no fast figures. The comment on the stage's make rule
       gives as the cause that divided clocks mix the corners' latencies, but the shift
       constraints create no divided clock (only ck_adc, hclk and ck_pt), and
       the functional ECO, which does time ck_d2 and ck_d4, still runs both
       corners in one session.
     - low
     - After the ECOs the final top is now timed in both modes at SS and at
       FF, each corner in a session of its own, shift mode at the tester's
       period, and any negative slack stops ``make top-eco`` (commit
       eb2b76e). It stops below zero, not below the 5 ps hold margin. On
       the build of that commit the flow's own shift-mode FF hold was
       +0.3 ps, and flat timing in run R6 missed the same register input by
       0.4 ps, while sign-off passed. The shift ECO therefore has a second
       pass at FF alone, which buffers each register input under the margin
       (commit fd302e3), and the flow's FF figure is now +6.1 ps. The
       comment on the stage's rule no longer names divided clocks as the
       cause. It records the misses as seen and says that the cause was not
       traced. The one-corner and two-corner sessions of the same database
       that would show the cause have not been run.
     - STA of the ECO layout of commit 1e19668 in shift mode at FF alone, on
       its extraction: worst hold +6.9 ps (an ``SI`` of
       ``u_estimator.u_accumulator``), no endpoint below zero. The stage's own
       SS figure is +10.5 ps. ``make check-final-timing-spoiled`` lets
       ``scan_enable`` arrive 300 ps early in shift mode at FF, and the check
       fails at -26.5 ps
   * - R39
     - The shift hold stage's check of ``scan_enable`` (row R35) reads both
       corners in one session, and its figure at FF depends on that. On the
       top's shift hold database of commit 1e19668, a session with both
       corners gives +49.9 ps at FF and a session of FF alone gives +47.9 ps,
       at the same SRAM input,
       ``u_memory_bank.g_lane[2].u_reference.u_macro/ce_in``. The worst hold over all paths agreed (+15.1 ps at SS and
       +5.0 ps at FF in both). The stop has still not been seen to fire.
     - low
     - The check has left the stage. After it, hold from ``scan_enable`` is
       timed at SS and at FF, each in a session of its own
       (``flow/scan_enable_hold.tcl``), and global route waits for both
       (commit eb2b76e). On the lane one-corner sessions read +89.0 / +45.1 ps
       where the stage's two-corner session read +86.5 / +41.9 ps; on the top
       both read +154.7 / +86.8 ps.
     - STA of that database with the stage's check, in a session of both
       corners and in one of each corner alone. ``make
       check-scan-enable-hold-spoiled`` lets ``scan_enable`` arrive 300 ps
       early in a copy of the lane's shift constraints, and the check stops
       at -211.0 ps
   * - R40
     - The shift ECO's mending frees ``dont_touch`` on the net of any register
       input that misses hold (line 265), except the tight divided endpoints.
       A miss at a scan register's ``SE`` pin would put a ``BUFx2`` into a
       leaf net of the scan enable tree. The tree follow of the stage report
       then stops the stage on a changed cell count, without naming the
       mending as the cause. No build has had such a miss at SS.
     - low
     - The mending now stops, naming the pin and the net, on a miss whose net
       is kept and is not among the nets kept for the tight divided paths
       (commit eb2b76e). The tree's nets are all kept, so a miss on the tree
       stops the stage there.
     - ``make check-shift-eco-kept-net`` runs the shift-mode ECO with a
       minimum delay of 2 ns from ``scan_enable`` and stops on
       ``u_lane1/scan_enable`` on ``scan_enable_tree_net_553``. It passed
   * - R41
     - The pin table does not reproduce release 1.1's pins exactly. Running
       ``flow/top_floorplan.tcl`` of commit cd49723 on the synthesized top of
       commit 1e19668 put all 842 pins on release 1.1's layers and centres,
       but 539 of them (every M3 and M7 pin and the 0.069 um M6 pins) came
       out 1 nm longer than the abstract's shape, such as 0.070 um for
       0.069 um and 0.038 um for 0.037 um. ``ck_adc`` is skipped in the table
       and placed by its own computation (``flow/top_pins.tcl``, line 11). It
       lands on the table's place today, but nothing compares them. No floor
       plan check item holds the pins to the table, so a later change of die
       size or tracks that moves them passes.
     - low
     - The table now holds each shape's corners as the abstract gives them,
       and the floor plan draws them as they are, fixed (commit 125cf2a). It
       compares ``ck_adc``'s computed pin with the table's and stops if they
       differ. The placed top of commit cd49723 had also failed
       ``pins_inside_die`` with 346 north pins 1 nm past the die, which the
       exact shapes cure. The top's floor plan check now has an item,
       ``pin_table``, that requires every port's one shape exactly where the
       table puts it and every port in the table (commit eb2b76e).
     - the floor plan stage of commit 125cf2a into a scratch folder: all 842
       pins equal to the table's shapes, all fixed, and ``pins_inside_die``
       passing. Before: the same stage of commit cd49723 (303 identical, 539
       at 1 nm). ``make check-pin-table-moved`` moves ``pt_in[26]`` one track
       east and ``pin_table`` fails naming it
   * - R42
     - ``make pin-table`` writes the table through a shell redirect, so when
       ``git show`` cannot find commit 0bb627c (a shallow clone, or a checkout
       without history) the table is left empty and the next floor plan
       stops. The table's header says not to edit it and to run
       ``make pin-table``, which can only reproduce release 1.1's ports, so a
       port added later stops the floor plan with no written way to give it a
       place. The committed specification (Top pins) does not yet say that
       the pins come from the table.
     - low
     - ``make pin-table`` now writes the abstract and the table into the
       build folder and moves the table into place only when both steps
       succeed. The table's header says that a port added later needs a row of
       its own with its reason in the commit, and the specification's Top pins
       section describes the table. A second, hand-written table is not made.
     - the target's pipeline, run with a missing commit into a scratch
       file, left 0 bytes; the new target run on a full checkout wrote the
       same 842 rows
   * - R43
     - The spans in the specification's Top pins table do not match the floor
       plan. ``u_lane1`` stands at x = 129.168 um and the channel's mouth runs
       from 235.278 to 247.104 um, while the table gives 129.342 um and
       235.452 to 247.452 um. Fifteen of release 1.1's pins, now fixed by the
       pin table, lie up to 0.25 um west of the spans (``ahb_htrans[0]`` at
       129.180, ``pt_in[26]`` at 235.341 and ``scan_in[0]`` at 258.204 um),
       though inside the floor plan's own columns and mouth.
     - low
     - The table now gives each group's span from its first to its last pin
       shape in the pin table, and the lanes' columns and the mouth from the
       floor plan.
     - the spans computed from ``flow/tumaco_lin_pins.txt`` by a short
       script, and the lane origins read from the final top's DEF. No check
       compares the table with the layout. The floor plan check's
       ``pass_through_mouth`` item uses the lanes' own boxes
   * - R44
     - ``revision_pairs`` computes the revision that the layout reads but does
       not require any value (``scripts/check_floorplan_tumaco_lin.tcl``, line
       403). A layout whose used tie cells read 0x00 or 0x03 passes, as long as
       one cell of each pair drives its ``ahb_hrdata`` register. Row R33's
       "the layout reads revision 0x02" comes from the item's message, and
       ``make check-revision-pairs-split`` covers a moved and a missing cell
       but not a wrong one.
     - low
     - The item now reads ``ID_REVISION`` from the top's bus slave RTL and
       fails when the layout's revision differs. No spoiled layout that moves
       one bit's net to the other tie cell is written.
     - the item on the placed top of commit cd49723 (0x02 against 0x02,
       PASS), and again with the RTL's value changed by hand to 0x03 (FAIL);
       the RTL was restored
   * - R45
     - The AHB ready flag follows ``rst_n``, not the reset that the ck_d4
       logic actually sees. With hclk at 250 MHz and ``rst_n`` low for two
       ck_adc cycles, the family reset lasts 14.1 ns. A DRIFT write taken at
       the second hclk edge that samples it raises its request while READY
       still reads set, and the ck_d4 end leaves reset with the request still
       low in its synchronizer, arms, and serves it after the release, while
       the port answers ERROR. At 62.5 MHz the reset can fall between two hclk
       edges, so READY never clears and a write in flight is never answered.
     - high
     - The reset sequencer drives a port release that READY follows. It
       withdraws the release at every family reset once the port has shown,
       through a synchronizer back to ck_adc, that it saw the release, and
       raises it again only after the port reports READY clear and no request.
       The ck_d4 end of the handshake stays in reset until then. This holds at
       any hclk up to 250 MHz and for every legal reset length, and the family
       still leaves reset without hclk.
     - ``port_resets`` (in the ``resets,port_resets`` run): a DRIFT write and
       a DELAY_LOAD across a two-cycle ``rst_n`` and after a soft reset at
       62.5, 200 and 250 MHz, and writes that meet ``hresetn``. On release
       1.2's RTL it found 134 mismatches (ERROR with the effect, a port that
       never answered, a byte written from data driven in reset); on the
       mended RTL it passes
   * - R46
     - The port takes a write's data from HWDATA when the request rises, up to
       four edges into the data phase, while its own reset lags ``hresetn`` by
       two edges, so a write abandoned by ``hresetn`` can store data driven by
       a master in reset. A SOFT_RESET write takes its bit the same way.
     - high
     - The port takes the data at the first data-phase edge and starts the
       request, or the soft reset, only once the synchronized ``hresetn``
       shows that it was high at that edge. Isolated writes take two more
       wait states
     - ``port_resets`` for SRAM and CMD writes, and for SOFT_RESET writes
       whose data phase meets ``hresetn`` (release 1.4)
   * - R47
     - The estimator steps its cascades only in cycles whose pair is valid, so
       invalid frames inside a window shift the time index of every later
       term.
     - high
     - Every window cycle steps the cascades and an invalid pair adds nothing.
       The window reaches the estimator through a ck_adc register taken at the
       capture edge, so that it changes with the lanes' estimator words, which
       the sign-off's netlist simulations need
     - ``train_gaps`` (in ``closed_loops``), the estimator unit vectors with
       invalid pairs, and the sign-off's netlist simulations
   * - R48
     - CLAMPED is taken from the estimator's flag for the previous N, and
       LOAD_FRAMES is written when the load frame is chosen, also when an ABORT
       then stops the load.
     - medium
     - Both are written when the correction is sent
     - ``correction_flags`` (in ``corrections,correction_flags``)
   * - R49
     - A SOFT_RESET write made while ``rst_n`` holds the family in reset reads
       back 1, 0, 0, 1 and then 0 in the transfers after it: the write itself
       and the one-edge pulse of the request show, while the held request is
       masked. Software that polls for 0 can take the soft reset as done
       before it is sent, and the soft reset can then release the family a
       second time. Release 1.3's description says that the bit reads 1 until
       the family has entered reset.
     - medium
     - SOFT_RESET reads 0 whenever the port sees the release withdrawn, and
       the write, the held write and the request only while it sees the
       release (release 1.4)
     - ``port_resets``: a read in the transfer after each of 84 SOFT_RESET
       writes at the end of ``rst_n``. It failed in 76 of them on release
       1.3's RTL; the five reads that follow the write were traced in a probe
       copy of the bench
   * - R50
     - Two statements of the port and register description disagree with
       the design and with its own section Busy and done bits. Delay load
       said that DELAY_LOAD sends its load in the ck_d4 period after the CMD
       write, where it is sent in the second period after the one that serves
       the write, as every command's steps start. The Requests that meet row
       for an ABORT in the wait for the load frame said that nothing is
       loaded, while an ABORT served in the wait's last period, three periods
       before the TRAIN's last step, loads the delay.
     - low
     - Both statements corrected in the description. The design is
       unchanged.
     - ``abort_windows`` measures the serve delay from DELAY_LOAD's LOAD_M
       and counts each ABORT's period from the last step. The period of the
       load was then read in the RTL of the delay control
