============
Verification
============

The top testbench ``tumaco_lin_tb`` checks ``tumaco_lin`` at its ports only.
Every expected value comes from the port and register description, from the
bit-accurate lane and estimator models in ``model/``, or from cases that
``tests/gen_cases.py`` writes from those models. The bench never looks inside
the design, overrides no parameter, uses no DPI and writes no file.

Bench
=====

The bench is three files: ``tb/ahb_port.sv`` (the module that drives the
AHB-Lite pins), ``tb/tumaco_tb_pkg.sv`` (register map, AHB master, case reader) and
``tb/tumaco_lin_tb.sv`` (clocks, the design, the tests). You select one test
with ``+test=NAME``, or several with a comma-separated list, which runs them
one after another, each from its own power-up reset. The sign-off command adds
``+period_ns`` of the first clock last, and the bench takes it as the ck_adc
period, so ck_adc must be the first clock of the design description. hclk runs
at 4 ns and ck_pt at 0.941176 ns, asynchronous to ck_adc. ``port_resets``
changes the hclk period to 16, 6 and 5 ns for some of its cases.

The AHB master hands each list of beats to the pin module through a mailbox,
and the pin module drives the pins from its own variables 0.1 ns after the hclk
edge. The simulator does not re-evaluate a netlist's gates when class code
writes pins through a virtual interface, and a write made at the edge itself
reaches the logic clocked by that edge, so both are avoided.

.. list-table:: Bench parts
   :header-rows: 1

   * - Part
     - What it does
   * - AHB master
     - pipelined AHB-Lite master: singles, INCR, INCR4/8/16 and WRAP4/8/16
       bursts, IDLE gaps, transfers to another slave (``ahb_hsel`` low) that
       take their own wait states and drive ``ahb_hready`` low, and
       cancellation of a burst on the first cycle of an ERROR. It records
       the time of each beat's address phase, and like a master in reset it
       can leave the bus at once and drive a value of its own on HWDATA
   * - AHB response monitor
     - on every hclk edge: no wait state or ERROR without a transfer in its
       data phase, ERROR in exactly two cycles, ``ahb_hreadyout`` high and
       OKAY from the fourth edge of ``hresetn`` low
   * - sample source
     - places a stimulus on absolute input edges, once or repeated every
       1,024 frames, with ``adc_valid`` high from power-up. It can drive
       ``adc_valid`` low for a number of frames in every period from a
       stimulus frame on
   * - output trace
     - records ``out_valid`` and ``out_data`` at every ck_adc edge. Tests
       compare the trace afterwards, so a frame whose number is read from a
       register later is still checked
   * - release edge
     - taken from the first rise of ``out_valid``, 20 edges after the release
       edge, as the port and register description advises
   * - frame numbers
     - the 16-bit ``m`` registers (LOAD_M, APPLY_M, TRAIN_M0, CAPTURE_M0) are
       extended to the frame nearest the one now produced
   * - pass-through
     - random ``pt_in`` on every ck_pt edge and ``pt_out`` compared with the
       value two edges earlier, in every run
   * - watchdog
     - a limit of simulated time per test; passing it prints BENCH FAIL

You run every entry of the design description with
``signoff run signoff/tumaco_lin.toml --only bench``. Two more plusargs help
when a run fails: ``+keep_going`` carries on past a failed step, so that later
steps still report, and ``+shown_mismatches=N`` prints up to ``N`` mismatches
of each comparison instead of four.

A frame ``m`` is the input frame taken ``m`` edges after the release edge when
there has been no skip or hold, and its output is visible after edge
``release + m + 20``. Each skip adds one to ``m`` against the input edge and
each hold takes one away. The tests use this mapping to place a stimulus
relative to a load frame and to read an output.

Cases
=====

``python3 tests/gen_cases.py`` writes every file in ``tests/cases/`` in about
40 s. Each file begins with a line that names the generator. Parameter files
(``*.txt``) hold one ``key value`` pair per line with the value in hex. The
other files are ``$readmemh`` tables: input frames (48 bits), output frames
(64 bits), expected cycles (valid bit and 64 bits), profiles (five 256-bit
words), the reference words and estimator tables.

The inputs are multitones with tones on bins of the 4,096-sample period,
sampled by the converter model of ``model/coefficients.py`` (an echo of the
previous sample, second- and third-order terms and a memory product) at
``t = (k + offset) / (1 - drift)``. The general multitone has nine tones up to
0.2 cycles per sample. Training uses twelve tones up to 0.05 cycles per sample,
because the estimator description shows that a Newton step from drift 0 does
not converge with faster tones. The profiles are the least-squares
postdistorter and Farrow designs of the same module.

Where the design chooses a frame at run time (a delay load, a training window,
a coefficient apply), the generator makes the case independent of it:

* a stimulus starts a fixed 320 frames after the load frame that LOAD_M
  reports, and the model run places it the same distance after its own load
  frame
* the Newton results are tabulated for every window start that the design can
  choose, and the bench picks the row from TRAIN_M0
* a second round is tabulated for each pair of window start and load frame of
  the first round that the table holds, and the bench picks the pair from
  TRAIN_M0 and LOAD_FRAMES, then the row from the second TRAIN_M0
* the frames around a coefficient apply are tabulated for every apply position
  in the 1,024-frame period, and the bench picks the row from APPLY_M

Two cases are built to reach the design's storage and arithmetic rather than
to linearize. The inverted profile of ``linearizer`` has every bit of words 0
to 3 of the designed profile inverted and the same word 4. With the designed
profile it shows every stored coefficient bit at 0 and at 1, and every
postdistorter product with both signs. Its two negations (postdistorter and
Farrow filter) keep the output close to the input. The pair reference of
``train_start`` replaces lane 3's reference so that the error of each frame is
``+1000 sign(g)`` LSB in the earlier frame of an estimator pair and
``-1000 sign(g)`` in the later one. The pair sums then stay small while the later
term alone is far from half the sum, so a fault in the later-term path changes
the Newton step.

The generator also checks the model itself. Every valid output must lie on the
ideal reference grid, within 1,500 output LSB of 16 times the ideal sample
(6,000 in the full-scale case, whose peaks the converter clips), and the same
comparison one sample off must exceed twice that limit, so a lost or repeated
sample cannot pass. Consecutive valid frames must be one reference frame apart,
or two across a skip. In ``train_gaps`` every round-2 step must lie within the
bounds of the floating-point step, and the step with the gaps closed up must
lie outside them, so the comparison can tell the two apart.

Runs
====

The design description runs the bench once for each entry below. Sign-off
accepts at most twelve runs, so ``wraps`` runs ``wrap_up`` and then
``wrap_down`` after a new power-up reset, ``closed_loops`` runs
``closed_loop`` and then ``train_gaps`` in the same way, and
``resets,port_resets``, ``corrections,correction_flags`` and
``live_profile,abort_windows`` run their two tests one after the other.
Each part can still be selected on its own, as the lane's design description
does. Times are wall-clock seconds for one run after the
bench is built, from the top's sign-off function run on release 1.2's RTL and
bench, with six runs side by side. The times of ``closed_loops``,
``port_resets`` and ``correction_flags`` were measured instead with the
simulator build of ``tests/top/bench_faults.sh``, two or three runs side by
side, and that of ``port_resets`` again alone once its SOFT_RESET cases were
added (2.1 s before them). The time of ``abort_windows`` was measured with a
build of the same kind, the run alone (239 us of simulated time).

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 46 10 8 22

   * - Plusargs
     - What it checks
     - Review case
     - Time (s)
     - Status
   * - ``+test=workload``
     - profile with a delay of 1.375 applied, 5,000 frames of the periodic
       multitone at drift 0, every frame bit-exact. Prints
       ``FIGURE samples_per_kcycle`` over 4,000 cycles (at least 4,000). All
       counters stay zero. Activity for power
     -
     - 0.2
     - pass (4,000)
   * - ``+test=linearizer``
     - a full-scale multitone through profile 11 between two random
       profiles in slots 10 and 0, all three read back with bursts, every
       cycle of 2,096 bit-exact, the SATS counters of each lane equal to the
       model's (2, 6, 2, 4). The same stimulus with ``adc_valid`` low:
       ``out_valid`` low and every counter zero. Then the inverted profile
       from slot 7: every cycle bit-exact, SATS equal to the model's
     -
     - 0.7
     - pass
   * - ``+test=wraps``
     - ``wrap_up``: 20 segments at +300.1 ppm, each started by an absolute
       delay load and crossing one wrap. Segment 0 is the review's case (F =
       3.9, skip at frame 84). Every cycle bit-exact, so every lane next to
       each wrap, SKIPS and HOLDS of all four lanes after each segment, and
       F_NOW_LO equal to ``load + 4*drift*(m - LOAD_M)`` for a frame ``m``
       between two reads of FRAME. Then ``wrap_down``: the same at -300 ppm
       with holds (F = 0.1, hold at frame 84), the held cycle's ``out_valid``
       low checked, F_NOW_LO after each segment
     - R1, R4
     - 1.6
     - pass
   * - ``+test=train_start``
     - reference SRAMs written, a profile whose delay puts a wrap 520 frames
       into the stimulus, TRAIN at frame 120: WAITING seen, the window starts
       after the skip at a capture-edge frame, ``REF_PHASE`` nonzero, EST_EPS
       and EST_DRIFT bit-exact, LOAD_FRAMES = LOAD_M - TRAIN_M0, DRIFT_NOW,
       CORRECTED, one skip per lane, outputs bit-exact up to the correction.
       Then ``rst_n``, lane 3's pair reference, a periodic stimulus at drift
       0 and TRAIN: EST_EPS and EST_DRIFT bit-exact against the model's row
       for the window start
     - R2, R8
     - 4.0
     - pass
   * - ``+test=closed_loops``
     - ``closed_loop``: converter 0.3 sample late with 300 ppm, lanes at drift
       0. Round 1 results bit-exact against the model's Newton step, then two
       rounds of train and load. The timing error at each load frame is
       computed from the registers and must fall, and be below 0.01 sample
       after the second. Then ``train_gaps``: converter 0.2 sample late with
       200 ppm, lanes at drift 0. Round 1 without gaps bit-exact against the
       table's pair of window start and load frame. In round 2 ``adc_valid``
       is low for 24 consecutive frames in every 300. Each gap starts and
       ends inside a pair, so 473 of the window's 512 cycles carry valid
       pairs. EST_EPS and EST_DRIFT are bit-exact
       against the model row and lie within 1e-4 sample and 0.05 ppm of the
       floating-point Newton step over the same terms at their own time
       index. DRIFT_NOW, LOAD_FRAMES and CORRECTED are checked, and the
       timing error at the second load frame must fall
     - R3, R8
     - 2.3
     - pass (model: 1.80, 0.20, 0.005 sample in ``closed_loop``, and d_drift
       24.398 ppm against 24.398 ppm in floating point in ``train_gaps``)
   * - ``+test=live_profile,abort_windows``
     - ``live_profile``: profile A streaming, profile B loaded and applied
       while the samples flow: frames before the apply match A, the 16
       frames around it match the model's table for the apply position,
       later frames match B. Then ``abort_windows`` (below): an ABORT served
       in every ck_d4 period from 13 periods before a TRAIN's last step to 3
       after it, and from 3 before a PROFILE_LOAD's last step to 3 after it,
       with one more right behind the PROFILE_LOAD write. Every outcome is
       one of those in Busy and done bits, they come in order as the ABORT
       moves later, each is present, and each falls in the periods that the
       description gives it
     - R19, R20
     - 0.2 and 3.5
     - pass
   * - ``+test=ahb``
     - hclk registers with no wait state, the ID register field by field
       (block code, major version and release 1.2's revision), also after a
       write and in reset, ck_d4 registers with 1 to 16, field
       widths, sign extension, read-only writes, every address-phase ERROR of
       the description, all nine memory windows (first, second and last word),
       a middle byte and a halfword merged into capture, reference and profile
       words and read back with their neighbours, WRAP8 bursts from mid-word,
       beats for another slave in between, ownership ERRORs during profile
       load, training and capture with the write having no effect, refused
       commands, ABORT, W1C, DRIFT_REFUSED for TRAIN and CAPTURE at +2^-10
       and -2^-10, ERROR while ``rst_n`` holds the datapath in reset
     - R6, R9
     - 0.9
     - pass
   * - ``+test=resets,port_resets``
     - ``resets``: ``rst_n`` during a read in flight (ERROR within 6 hclk) and
       held during a read (ERROR within two cycles), ``out_valid`` low in
       reset, every frame after the release valid, registers cleared, SRAM
       kept; ``rst_n`` in the middle of a profile load; ``hresetn`` between
       request and acknowledge, a write abandoned in full or not at all, an
       access in the first cycle after it, a profile load completing through
       it, the datapath running on; soft reset followed by a read in the next
       cycle, dividers in phase, the ID register with ``rst_n`` low. Then
       ``port_resets`` (below): DRIFT and DELAY_LOAD writes, 258 against a
       two-cycle ``rst_n`` and 78 after a soft reset, at 250, 200 and 62.5
       MHz, with ERROR leaving no effect and every answer within the bound,
       120 writes whose data phase meets ``hresetn``, and SOFT_RESET writes,
       18 against ``hresetn`` and 84 at the end of ``rst_n``
     - R5, R6, R46
     - 0.4 and 2.4
     - ``resets`` passes. ``port_resets`` fails on release 1.2's RTL (see
       Checks seen to fail). On release 1.3's RTL it fails in 76 of the 84
       SOFT_RESET writes at the end of ``rst_n``, where the next transfer
       reads SOFT_RESET as 1 with the family in reset (review R49). It
       passes on release 1.4's RTL
   * - ``+test=dividers``
     - after power-up, ``rst_n`` and a soft reset: the release edge 11 to 15
       edges after ``rst_n`` rises, APPLY_M and CAPTURE_M0 on capture-edge
       frames, capture words (raw sample 20 frames after the corrected one)
       and the 20-cycle latency bit-exact
     - R5
     - 0.5
     - pass (the release now falls on edge 15, the end of the window)
   * - ``+test=corrections,correction_flags``
     - ``corrections``: three trained rounds against the lane and estimator
       models: a correction that crosses 0 (one hold) and one that crosses 4
       (one skip), and a round at 100 ppm with a skip between the window and
       the load; every output cycle to about 100 frames after the load, the
       estimate, DRIFT_NOW, STATUS, LOAD_M, F_NOW and every lane's SKIPS,
       HOLDS and SATS. Then ``correction_flags`` (below): CLAMPED after a
       limited and an unlimited correction, and 46 ABORTs over the 80 cycles
       before the load, with LOAD_FRAMES and CLAMPED kept when nothing was
       loaded
     - R12, R14
     - 3.4 and 3.2
     - ``corrections`` passes. ``correction_flags`` fails on release 1.2's
       RTL (see Checks seen to fail) and passes alone with the mended AHB
       port and training control. With those ``corrections`` fails (below),
       and the run stops before ``correction_flags``
   * - ``+test=ordering``
     - an AHB profile write with ``rst_n`` falling at every ck_adc cycle of
       the access, 48 times with a 2-edge and 48 times with a 9-edge pulse,
       each word read back whole or unchanged; then every pair of requests
       that can meet, as the port and register description lists them, SATS
       past 8,192 and a HOLDS read against the hold frame (below)
     - R15, R6
     - 4.8
     - pass
   * - ``+test=status_polls``
     - STATUS polled on every transfer from the CMD write of PROFILE_LOAD,
       DELAY_LOAD, CAPTURE and TRAIN to its done bit (below). Every read
       shows the busy bit or the done bit once the busy bit has been seen
     - R17
     - 4.7
     - pass

Together the runs took about 19 s after the build, in the run named above,
before ``train_gaps``, ``port_resets`` and ``correction_flags`` were added.
Those three add about 8 s, measured outside sign-off. With ``abort_windows``
added, the twelve entries took 30 s one after the other on release 1.4's RTL,
in a build of the bench fault script's kind on a machine that ran other work,
and every entry passed. ``signoff run signoff/tumaco_lin.toml --only bench -j 2`` on
the same sources passed (17 of 17 items).
``tests/top/bench_faults.sh`` runs each check of the ``corrections``,
``ordering`` and ``status_polls`` runs, the ID check of ``ahb`` and the reset
and SOFT_RESET checks of ``port_resets``, once with a wrong expectation
(``+wrong=NAME``), and some of them once more on a broken copy of the RTL, and
each must fail. It also runs ``abort_windows`` on three broken copies: one
that stops the correction and CLAMPED with an ABORT that reaches LOAD_SEND,
one that drops every sticky bit setting while an ABORT is taken, and one
that sends a profile's delay only without an ABORT.

Release 1.1's bench was a patch to release 1.0's bench, applied with the RTL
patch to a copy of the sources. Release 1.2 takes both into ``rtl/`` and
``tb/``, and the STATUS polls that the patch added to ``ordering`` are now the
``status_polls`` run. It polls STATUS from the CMD write of CAPTURE, TRAIN,
PROFILE_LOAD and DELAY_LOAD until the command's done bit reads 1. Every
transfer in that time is a STATUS read, and the run fails on a read that shows
neither the busy bit nor the done bit once the busy bit has been seen. Reads
are served about ten ck_d4 periods apart, so one poll rarely lands in the
period in which the done pulse reaches the sticky bit, and each command is
polled many times. PROFILE_LOAD runs for a fixed time, and its CMD write is
placed at 16 hclk phases across a ck_d4 period. CAPTURE and TRAIN are run 24
times each behind a delay load at 244 ppm that puts a skip 4 frames later each
time. Their window waits for the skip, so their end moves by one ck_d4 period
from one poll to the next against the same reads. DELAY_LOAD has no busy bit,
and its poll only waits for DELAY_DONE. The run first stores the saturating
profile in slot 0 and the training profile in slot 3 and writes the reference
SRAMs, as ``ordering`` had done before its polls.

On release 1.0's RTL, with this bench built by hand, a read lands in that
period in 4 of the 16 PROFILE_LOAD polls (phases 0, 1, 14 and 15), 2 of the 24
CAPTURE polls (steps 2 and 13) and 2 of the 24 TRAIN polls (steps 3 and 15),
and each of these fails. The CAPTURE and TRAIN steps are those that failed in
release 1.1's ``ordering``, whose record gives 3 PROFILE_LOAD phases. The
phases that hit were found by running, not built in, so a change of the load's
length could leave none. The run ends at 195 us of simulated time, and
``ordering`` now ends at 187 us.

Port resets and correction flags
--------------------------------

``port_resets`` meets accesses with resets. Each case starts from a quiet bus,
and each ``rst_n`` pulse is two ck_adc cycles long, the shortest allowed. The
access is a DRIFT write of 0x2184B9 or a CMD write of DELAY_LOAD. Once READY
is set again the bench reads DRIFT, or STATUS and LOAD_M. An access that ended
with ERROR must have had no effect (DRIFT reads 0, no DELAY_DONE, LOAD_M 0),
and an OKAY DELAY_LOAD must show both DELAY_DONE and a new LOAD_M or neither.
After a soft reset, an OKAY access must also show its effect. The cases are:

* at 250 MHz, the address phase at the second hclk edge that samples the
  family reset, at eight phases of the ``rst_n`` fall
* at 250 MHz, the address phase 4 to 10 ck_adc cycles after ``rst_n`` falls
* at 200 MHz, the address phase from 21.4 ns before to 3.6 ns after the start
  of the family reset in steps of 1.25 ns, alone and right behind a STATUS
  read, so that the port's wait after that transfer holds its request back
* at 62.5 MHz, the address phase from 2 ns after to 40 ns before the fall of
  ``rst_n`` (13 points), each moved by -1.2 to +1.2 ns in steps of 0.6 ns
* at 62.5, 200 and 250 MHz, the access 0 to 12 hclk cycles after a SOFT_RESET
  write

An access must also end within a bound, in hclk cycles from its address
phase: the usual 12 wait states, the 11 that the port may add after the ck_d4
end of its handshake is cleared, the time from the fall of ``rst_n`` to the
release edge (18 ck_adc cycles), 3 edges for READY and the two cycles of
ERROR. That is 33 cycles at 250 MHz and 30 at 62.5 MHz. A port that has not
answered by then fails the case, and the bench frees it with ``hresetn`` and
goes on.

The ``hresetn`` cases follow an SRAM read with a write 0 to 3 hclk cycles
later, and ``hresetn`` falls after edge A to A + 4 of the write's data phase
(A being its address phase) and stays low for three hclk edges. The master
then drives 0xA5A5A5A5 or 0x00000002 on HWDATA. The write is a byte write of
0x5A to byte 1 of a reference SRAM word that holds 0x11223344, which must read
0x11225A44 or 0x11223344 with the other half of the word kept, or a CMD write
of DELAY_LOAD, after which STATUS must show no bit of a TRAIN. These run at
62.5, 200 and 250 MHz.

A SOFT_RESET write of 1 meets ``hresetn`` falling 0.5 ns after its address
phase or one to four hclk edges later, or 0.5 ns before the edge that ends its
data phase, at 62.5, 200 and 250 MHz. ``hresetn`` stays low for three hclk
edges. While it is low the master drives 0xFFFFFFFF on HWDATA if the data
phase had not ended and 0 if it had, so that a port that takes the master's
value gets the wrong outcome. The family must be reset, which the bench sees
as a new rise of ``out_valid``, exactly when the master saw the data phase
end before ``hresetn`` fell. Without a reset ``out_valid`` must stay high and
the first read after ``hresetn`` must show READY, and after a reset READY
must set again. SOFT_RESET must read 0 at the end.

A SOFT_RESET write of 1 also meets the end of ``rst_n``, at 62.5, 166.7 and
250 MHz with ``adc_valid`` high. ``rst_n`` is held low until READY reads clear,
and the write's data phase ends ``k`` ck_adc cycles before ``rst_n`` rises,
``k`` from -2 to 25. The write must end with OKAY. A read of SOFT_RESET in the
next transfer must return 0 when it ends within 11 edges of the rise, while the
family is still held in reset. The bench counts the rises and falls of
``out_valid``, and the family must be released once, or released, reset once
more and released again. ``out_valid`` must be high at the end, READY must set
and SOFT_RESET must read 0.

In both cases the last release edge must come within 10 hclk cycles and 24
ck_adc cycles of the end of the data phase, or 15 edges after the first edge
that samples ``rst_n`` high if that is later. The soft reset can wait for the
port to see the release, report it and then see it withdrawn. With the two
edges before it is sent and the synchronizers that takes 9 hclk and 9 ck_adc
cycles, and the eight cycles and the capture edge add 12 more. The rest covers
the phases of the two clocks.

.. list-table:: SOFT_RESET writes on release 1.3's and 1.4's RTL, the same in both
   :header-rows: 1

   * - Case
     - hclk
     - Outcome
     - Last release after the data phase (bound)
   * - ``hresetn``
     - 16, 5, 4 ns
     - at each period 4 writes reset the family and 2 left it running, as
       the data phase required
     - 99 (195), 41 (78), 33 (67) edges
   * - end of ``rst_n``
     - 16 ns
     - 24 released once, 4 twice (``k`` from -2 to 1)
     - 116 (195) edges
   * - end of ``rst_n``
     - 6 ns
     - 28 released once
     - 41 (88) edges
   * - end of ``rst_n``
     - 4 ns
     - 28 released once
     - 41 (67) edges

``correction_flags`` needs a Newton step whose correction is limited. Its
case, written by ``tests/gen_flags.py``, is a converter 0.2 sample late and
850 ppm fast against lanes at drift 0, with the closed-loop profile and the
training reference. The model asks for at least 3.83 samples in the first
round, at every window start of its table and every LOAD_FRAMES from 1,478 to
1,494, and for about 3.2 samples in the second. The bench forms the correction
from EST_EPS, EST_DRIFT and LOAD_FRAMES, as Training gives it, and CLAMPED
must be set after a round whose correction exceeds 3.5 samples and clear
after one that does not. The run also fails if the case does not give one
limited round and then one within the limit. Round 1's estimate is compared
with the model's table.

The ABORTs are placed from a reference round, which gives the load's capture
edge from LOAD_M and the skip and hold counts. Then 23 rounds each get an ABORT
whose write ends 68 cycles before that edge to 20 after it, in steps of four.
This is done with the limited case, and after a soft reset with a profile load
and a periodic stimulus at drift 0, where LOAD_FRAMES reads 0. A round that
loaded nothing (LOAD_M unchanged) must leave LOAD_FRAMES as it was and TRAIN_DONE,
CORRECTED and CLAMPED clear. A round that loaded must give LOAD_FRAMES =
LOAD_M - TRAIN_M0 (one less when the correction itself skipped), and CLAMPED
must match its correction.

The multicycle paths into the lanes are held by assertions in the RTL that the
capture enable fires only in its divider phase. The bench reaches no internal
signal, so it does not check them itself. Every run loads coefficients and
delays over the ck_d4 ports, and the training runs send reference words, so
every run exercises those assertions.

The training control holds three assertions on the correction it sends. The
estimator's N (``correction_frames``) must not change in the period in which
the correction is sent, so that ``load_value`` and ``flag_clamped`` belong to
it. CLAMPED may set and LOAD_FRAMES may change only in the period after a
correction is sent. Every training run of the bench exercises them. They were
seen to fail in a directed simulation, outside the bench, of the training
control alone with a model of the estimator's load interface and ABORTs swept
over the end of the Newton step and the load. On the training control of
commit e0e8003, which took CLAMPED at the end of the Newton step and wrote
LOAD_FRAMES when the load frame was chosen, the CLAMPED and LOAD_FRAMES
assertions fail. The first fails on a copy that writes ``correction_frames``
again at the start of the period that sends the correction.

Aborts near a command's end
---------------------------

``abort_windows`` serves one ABORT at a time near the end of a TRAIN and of a
PROFILE_LOAD and sorts each outcome into the classes of Busy and done bits.
Each trial starts from a soft reset and repeats a reference command without
an ABORT edge for edge, up to the ABORT. The TRAIN is the limited case of
``correction_flags``, so CLAMPED sets whenever its correction is sent. The
PROFILE_LOAD takes a saturating profile whose word 4 carries ``F`` = 1.0, a
drift of 1,000 LSB and bit 255, after the zero profile, on a full-scale
constant input, so the output shows whether the coefficients were applied.

.. list-table:: Outcome classes
   :header-rows: 1

   * - Command
     - Class
     - What the ports must show, against the reference command
   * - TRAIN
     - stopped before the correction
     - LOAD_M, LOAD_FRAMES and DRIFT_NOW as before the TRAIN, and no CLAMPED,
       TRAIN_DONE or CORRECTED
   * - TRAIN
     - correction sent
     - LOAD_M, LOAD_FRAMES, TRAIN_M0, DRIFT_NOW and CLAMPED as in the
       reference, and neither TRAIN_DONE nor CORRECTED
   * - TRAIN
     - complete
     - as the sent class, with TRAIN_DONE and CORRECTED
   * - PROFILE_LOAD
     - nothing loaded
     - LOAD_M, APPLY_M, DRIFT_NOW and the output unchanged, no PROFILE_DONE
   * - PROFILE_LOAD
     - delay without the apply
     - a new LOAD_M and the profile's drift in DRIFT_NOW, with APPLY_M and
       the output unchanged, no PROFILE_DONE
   * - PROFILE_LOAD
     - delay and apply
     - a new LOAD_M equal to a new APPLY_M, the profile's drift and the
       reference's output, no PROFILE_DONE
   * - PROFILE_LOAD
     - complete
     - as the reference, PROFILE_DONE included

Every trial must also leave the busy bit clear, and a TRAIN must show neither
SINGULAR nor DRIFT_REFUSED.

You cannot see at the ports which ck_d4 period serves a CMD write, so the run
sets hclk to six ck_adc periods (5.646 ns, 177 MHz). Its edges then fall at
two fixed phases of the ck_d4 grid, and a CMD write from an idle port is
served a fixed number of edges after the capture edge before its hclk edge.
The run measures that number for both phases from the LOAD_M of a DELAY_LOAD,
and once more for a write whose address phase lies in the data phase of a
COUNTER_CLEAR write. It also checks that a write issued one hclk cycle after
the end of another ck_d4 register write is served as from an idle port. Every
DELAY_LOAD that a trial takes must then be served where the measurement
predicts. One hclk cycle moves an ABORT by one and a half periods, and the
command is written at both phases, so the two sweeps together reach every
period of the window.

DELAY_LOAD writes in place of the ABORT find the last step. A CMD write is
refused while the command's steps run and taken in the done bit's period, so
the last refused write marks the last step, and the first taken write must
be served in the next period. Every ABORT is placed in periods from that
last step, so a constant error in the measured serve delay drops out. The
ABORTs of the TRAIN sweep are issued 245 to 256 hclk cycles after the TRAIN
write, and those of the PROFILE_LOAD sweep 12 to 16 cycles after its write.
The PROFILE_LOAD write takes 11 hclk cycles, so an ABORT served earlier
than the third period before the last step is possible only right behind
the write, in its data phase.

.. list-table:: Outcomes in abort_windows (23 TRAIN and 12 PROFILE_LOAD ABORTs)
   :header-rows: 1

   * - Command
     - Class
     - ABORT served, periods from the last step
     - ABORTs
   * - TRAIN
     - stopped before the correction
     - -13 to -4
     - 13
   * - TRAIN
     - correction sent
     - -3 to -1
     - 4
   * - TRAIN
     - complete
     - 0 to 3
     - 6
   * - PROFILE_LOAD
     - nothing loaded
     - -6 (right behind the write)
     - 2
   * - PROFILE_LOAD
     - delay without the apply
     - -3
     - 2
   * - PROFILE_LOAD
     - delay and apply
     - -2 and -1
     - 2
   * - PROFILE_LOAD
     - complete
     - 0 to 3
     - 6

Period 0 is the last step and period 1 the done bit's period, so the classes
and their counts of periods are those that Busy and done bits gives. The
PROFILE_LOAD periods -5 and -4 are not reached, for the reason above.

The run does not check the following:

* The place of the last step against the capture edge of the load or the
  apply. Measured through DELAY_LOAD as Delay load describes it (the load
  sent in the period after the CMD write), the last step would start one
  period after that edge, which does not agree with TRAIN_DONE and
  PROFILE_DONE setting one period after it. The bench cannot tell which of
  the two is off, and counts from the last step instead.
* Other hclk periods and phases. They change only which hclk cycle serves
  an ABORT in a given period.
* The capture edge at which a PROFILE_LOAD that loads only its delay loads
  it, which the description does not give.
* The measured serve delays assume that every CMD write from an idle port,
  and every CMD write right behind another, is served alike whatever it
  commands.

Earlier misses
==============

``closed_loop`` failed while ``FARROW_TAPS`` was 3. The three-tap Farrow filter
has a delay error of about 0.09 sample at ``mu`` = 0.5, and the loop settled
0.88 sample from the true delay. With four taps the design and the model meet
the limit.

``ahb``, ``resets`` and ``dividers`` failed on the hclk registers (seven or
eight wait states, reads of 0, no address-phase ERROR) and on the first SRAM
read after ``hresetn`` rises, which completed with no wait state (the failing
case of review R6). Both were fixed in the port's RTL, and the runs pass.

Checks seen to fail
===================

Every kind of check was run once on a bad input and gave BENCH FAIL, and the
input was then restored.

.. list-table:: Checks on a bad input
   :header-rows: 1

   * - Check
     - Bad input
     - Run and message
   * - STATUS polls of CAPTURE, TRAIN and PROFILE_LOAD
     - release 1.0's RTL, whose busy bits clear one ck_d4 period before the
       done bit sets
     - status_polls, ``PROFILE_LOAD at phase 0: STATUS read 2 shows
       0x00000000, neither busy nor done`` and seven more
   * - ID fields (release 1.2)
     - release 1.1's RTL, whose revision field reads 0x00, and
       ``+wrong=id``, which expects every field one off
     - ahb, ``ID 0x74750100: revision 0x00, expected 0x02``, and with the
       wrong expectation a block code, major version and revision mismatch
       at each ID read
   * - SATS past 8,192 (release 1.1)
     - the mutant of bit 13 of lane 3's SATS count
     - ordering, ``SATS_3 reads 208 after 8400 saturated outputs``
   * - HOLDS read against the hold frame (release 1.1)
     - the mutant that takes lane 2's HOLDS copy at the other edges
     - ordering, ``HOLDS_2 read at a fixed time after the load: holds 48 and
       49 frames after it seen 0 and 0 times``
   * - periodic frames
     - one bit of ``workload_period.hex``
     - workload, frame mismatch every 1,024 frames
   * - expected cycles
     - one bit of ``linearizer_out.hex``, of ``wrap_down_out.hex``, and the
       valid bit of a held cycle
     - linearizer and wrap_down, cycle mismatch
   * - counters
     - ``sats_1`` and ``skips_3`` changed by one
     - linearizer, wrap_up
   * - Newton results
     - one bit of a row of ``train_start_est.hex`` and ``closed_loop_est.hex``
     - train_start, closed_loop
   * - Newton results with invalid frames in the window
     - release 1.2's RTL, whose cascades step only in cycles with valid
       pairs, so the gaps are closed up in the time index
     - train_gaps, ``train_gaps round 2: d_eps 752433074 d_drift 114092,
       expected 754782527 103959, the step with the gaps closed up``, and
       the floating-point check (26.564 ppm against 24.208 ppm)
   * - apply transition and profile B
     - one bit of ``live_transition.hex`` and ``live_b_period.hex``
     - live_profile
   * - pass-through, throughput, capture words, partial-write merge
     - a copy of the bench with the compared stage, the window length, the
       raw-sample offset or the merged byte changed
     - workload, dividers, ahb
   * - response rules, watchdog
     - the design's own outputs during reset and a hung poll
     - ahb, resets
   * - inverted profile, cycle by cycle
     - the mutants of a lane's shadow coefficient bit (slice 8 field 1 bit 8
       stuck at 1) and of a ReLU product bit (bit 25 stuck at 0)
     - linearizer, ``inverted profile cycle 0`` and ``cycle 22`` mismatches
   * - counters with ``adc_valid`` low
     - the mutant that raises ``stat_sat`` without ``cor_valid``
     - linearizer, ``lane 0 counted 0 skips, 0 holds and 2 saturations with
       adc_valid low``
   * - F_NOW_LO against the load and drift
     - the mutant of bit 12 of the top copy's skip step
     - wrap_up, ``F_NOW_LO 0xe39df366 fits no frame from 4187 to 4283``
   * - DRIFT_REFUSED at -2^-10
     - the mutant that drops the negative limit
     - ahb, ``STATUS bit 16 not set after 10.0 us``
   * - Newton results with the pair reference
     - the mutant that takes lane 3's later e*g term in the wrong cycle
     - train_start, ``pair check: d_eps 620484209 d_drift 917, expected
       617754704 2171``
   * - estimator window against the lanes' ``est_valid``
     - copies of the RTL whose ``est_window`` delay in the reference readout
       is one ck_d4 period short, or one period long
     - train_start and corrections stop with ``Assertion failed in
       tumaco_lin_tb.dut.u_estimator.valid_inside_window`` at the window's
       last pair, or at its first
   * - generator
     - a bound of 400 LSB on the ideal grid, and a full-scale multitone of
       1,200 LSB, in which no lane saturates
     - the generator stopped with an error
   * - access against a short ``rst_n``, and the answer bound
     - release 1.2's RTL, whose READY lags the family reset
     - port_resets, ``second hclk edge in the family reset, DRIFT write, hclk
       4.0 ns, address phase 8.0 ns after rst_n falls and 5.4 ns after the
       family reset begins: ERROR, but DRIFT reads 0x002184b9 once READY is
       set again``, the same for DELAY_LOAD (``STATUS 0x00000800 and LOAD_M
       7``) in every case at 250 MHz, in 21 of the 84 at 200 MHz, and at 62.5
       MHz ``rst_n falling 14.0 ns after the planned address phase:
       ahb_hreadyout still low 30 hclk cycles after the address phase``
   * - write data after ``hresetn``
     - release 1.2's RTL, which takes the data when it raises the request
     - port_resets, ``byte write 0 hclk cycles after an SRAM read, hresetn
       falling after data-phase edge 3, hclk 4.0 ns: the word reads
       0x1122a544`` and ``CMD write of DELAY_LOAD ...: STATUS 0x00000002
       shows a TRAIN that software never wrote``
   * - CLAMPED against the loaded correction
     - release 1.2's RTL, which takes CLAMPED at the end of the Newton step
     - correction_flags, ``round 1 of the flags case: CLAMPED 0, but the
       loaded correction of 3.9656 sample was limited``, and ``ABORT before a
       limited correction, ABORT ended 1505 edges after the TRAIN write:
       nothing loaded, but CLAMPED is set``
   * - LOAD_FRAMES after an ABORT
     - release 1.2's RTL, which writes LOAD_FRAMES when the load frame is
       chosen
     - correction_flags, ``ABORT after a soft reset, ABORT ended 1505 edges
       after the TRAIN write: nothing loaded, but LOAD_FRAMES reads 1484, was
       0`` and the same at 1509
   * - SOFT_RESET write against ``hresetn``
     - a copy of the RTL whose port sends the soft reset without looking at
       the synchronized ``hresetn``, and ``+wrong=soft_reset_hresetn``
     - port_resets, ``SOFT_RESET write, hresetn falling 0.5 ns after
       address-phase edge + 0, hclk 16.0 ns: the family was reset (release
       edge 63 edges after the data phase), but hresetn fell before the data
       phase ended``, in the 6 writes whose data phase had not ended
   * - releases after a SOFT_RESET write at the end of ``rst_n``
     - a copy of the RTL whose port drops the soft reset only when it sees
       the release fall, and ``+wrong=soft_reset_releases``
     - port_resets, ``SOFT_RESET write in rst_n, data phase ending 21.8 ck_adc
       cycles before rst_n rises, hclk 16.0 ns: released 0 times``, then
       READY not set and SOFT_RESET reading 1
   * - SOFT_RESET read in the transfer after a write made in ``rst_n``
     - release 1.3's RTL, and the copy ``soft_reset_reads_in_reset`` of the
       bench fault script, which reads SOFT_RESET as release 1.3 does
     - port_resets, ``SOFT_RESET write in rst_n, data phase ending 6.6 ck_adc
       cycles before rst_n rises, hclk 16.0 ns: the next transfer reads
       SOFT_RESET 0x00000001 with the family in reset``, in 76 of the 84
       writes. In the other 8 the read ends too late to be checked
   * - ABORT outcomes against the last step
     - the copy ``correction_stopped_early`` of the bench fault script, which
       loads nothing after an ABORT served in the period before LOAD_SEND
     - abort_windows, ``TRAIN: ABORT 252 hclk cycles after the command,
       served -3 periods from the last step, gives 'stopped before the
       correction', expected 'correction sent, no done bit'``
   * - done bit after an ABORT in the last step
     - the copy ``done_lost_to_abort``, which drops the sticky bits that set
       while an ABORT is taken
     - abort_windows, ``TRAIN: ABORT 254 hclk cycles after the command,
       served 0 periods from the last step, gives 'correction sent, no done
       bit', expected 'complete'``
   * - a PROFILE_LOAD's delay without the apply
     - the copy ``profile_delay_stopped``, which sends the profile's delay
       only without an ABORT
     - abort_windows, ``PROFILE_LOAD: ABORT 12 hclk cycles after the
       command, served -3 periods from the last step, gives 'nothing
       loaded', expected 'delay without the apply'``

Mutants
=======

The sign-off mutant check draws its mutants in ``tumaco_lane`` (in ``u_lane0``
of this bench) and in ``tumaco_lin``. Every survivor was answered with a test
where the ports can show it. The table gives the survivors of the earlier runs.

.. list-table:: Survivors and their answer
   :header-rows: 1
   :widths: 30 44 26

   * - Place and change
     - Answer
     - Now
   * - ``lane_coefficient_bank.sv:114``, shadow bit 8 of slice 8 field 1
       (``c(0,1)``) stuck at 1
     - the designed profiles all have that bit set. The inverted profile
       clears it, and ``linearizer`` compares every cycle
     - caught
   * - ``tumaco_lane.sv:247``, ``stat_sat`` without ``cor_valid``
     - the full-scale stimulus with ``adc_valid`` low, SATS read back as zero
     - caught
   * - ``lane_postdistorter.sv:130``, bit 25 of a ReLU product stuck at 0
     - the tap is positive in every designed profile, so its product never
       reaches bit 25. The inverted profile makes it negative
     - caught
   * - ``delay_tracker.sv:68``, bit 12 of the top copy's skip step stuck
       at 0
     - the top's ``F`` is visible only in F_NOW. ``wrap_up`` now reads it after
       each skip, at a drift whose bit 9 is set (300.1 ppm)
     - caught
   * - ``tumaco_lin.sv:520``, the -2^-10 drift limit stuck at 0
     - DRIFT_REFUSED for TRAIN and CAPTURE at -2^-10
     - caught
   * - ``lane_error_terms.sv:143``, lane 3's later e*g term taken in the
       other ck_adc phase
     - the mutant hands the earlier term instead. With the usual reference
       the difference vanishes in the solver's shifts, so the pair reference
       pulls the two terms apart
     - caught
   * - ``lane_window.sv:45``, bit 1 of ``lane_index + r`` inverted
     - not observable. The 3-bit sum is only compared with 4, which depends on
       bit 2 alone, and the inversion does not reach bit 2
     - survives
   * - ``tumaco_lane.sv:141``, the staging copy taken in cycles 1 to 3 of the
       apply period instead of cycle 0
     - not observable from the top. The shadow bank changes only at a
       ``coef_wr`` capture edge, and the next slice can come at the earliest
       with the next PROFILE_LOAD, several ck_d4 periods after the Farrow
       switch in cycle 9
     - survives
   * - ``clock_gate.sv:10``, enable of the lane's Farrow staging gate
       inverted
     - not observable from the top, for the same reason. The staging copy
       follows the shadow bank in every cycle but the apply cycle and holds
       the same value when the Farrow switch takes it
     - survives
   * - ``tumaco_lane.sv:138``, shadow write enable inverted
     - not observable from the top. The top holds ``coef_addr`` and
       ``coef_data`` for the whole ck_d4 period and keeps them after the last
       slice, so every extra write repeats the value of that slice. After an
       ABORT no apply follows, and a new load writes all 16 slices before its
       apply
     - survives
   * - ``lane_error_terms.sv:67``, ``valid_before`` stuck at 1
     - reference words cover four frames from a capture edge, a pair is two
       of them, and a window has no hold, so without an invalid frame the
       earlier term of a pair is valid whenever the later one is. Every gap
       of ``train_gaps`` ends inside a pair, and a copy of the RTL whose
       ``pair_valid`` ignores ``valid_before`` fails there (``d_eps 754574873
       d_drift 104012, expected 754441038 103841``). The mutant check was not
       run again, and the lane's design description does not run
       ``train_gaps``
     - caught by the copy
   * - ``tumaco_lane.sv:232``, ``stat_hold`` without its reset
     - not observable. ``stat_hold`` differs only in the first reset cycle,
       and the status counters leave and enter reset in the same cycle as the
       lanes, so they are cleared in that cycle and for eight more
     - survives
   * - ``lane_error_terms.sv:127``, lane 1's low q clamp moved to
       ``-2^27 + 512``
     - not observable. ``g*g`` is not negative and ``|e*h|`` is below
       ``2^16 * 2^20``, so ``q`` before the clamp is above ``-2^26`` and the
       low clamp is never reached
     - survives
   * - ``delay_control.sv:32``, the profile load condition inverted for
       ``dly_abs``
     - not observable from the top. ``dly_abs`` then differs only in periods
       without ``dly_load``, or in a profile apply in the period after a
       correction, which the command rules exclude. Lanes and the top copy
       read ``dly_abs`` only with ``dly_load``
     - survives
   * - ``status_counters.sv:44``, bit 13 of lane 3's SATS count stuck at 0
     - no run counted 8,192 saturations in a lane. Release 1.1's
       ``ordering`` saturates every lane for 8,400 cycles and compares each
       SATS count with the saturated outputs of the port trace (8.9 us of
       simulated time, about 0.2 s)
     - caught in release 1.1
   * - ``status_counters.sv:57``, lane 2's HOLDS copy taken at every edge
       but the one that ends count 0
     - a bus read then sees a hold one edge late or early, and only in a read
       served at the capture edge right after the hold is counted. Release
       1.1's ``ordering`` places a single hold one frame after another against
       a HOLDS read served a fixed time after the delay load. It finds in lane
       0 the first hold that the read misses, and every lane must count a hold
       one frame earlier and miss the hold at that frame
     - caught in release 1.1
   * - ``delay_tracker.sv:156``, ``frame_pending`` of the ck_d4 copy set to
       1 in reset
     - not observable. Only the window prediction reads this copy, and the
       mutant clears its ``sample_valid`` only in the first ck_d4 period after
       each release. The prediction uses ``sample_valid`` in that period only
       for a capture or training already waiting at the release edge, or a
       training that checks its load frame. Both controls leave reset idle at
       the release edge, and the first command reaches them three periods
       later at the earliest. All 12 runs pass with this change made by hand
     - survives
   * - ``ahb_slave.sv:150`` (line 142 in releases 1.2 and 1.3, 128 before), a transfer taken
       in every state
     - observable only if ``ahb_hready`` is high while the port holds
       ``ahb_hreadyout`` low in its own data phase, which AHB-Lite forbids.
       The bench drives a legal bus, so it cannot catch it
     - survives

The proofs that the command tries gave no answer within their time for the
survivors marked "survives", so they stay survivors in its count. The reasons
above were worked out from the RTL and the port rules and are not proved.

.. list-table:: Mutants caught, before and after these tests
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``tumaco_lane``
     - all
     - 26 of 30
     - 27 of 30
   * - ``tumaco_lane``
     - control
     - 17 of 20
     - 18 of 20
   * - ``tumaco_lin``
     - all
     - 26 of 30
     - 28 of 30
   * - ``tumaco_lin``
     - control
     - 16 of 20
     - 18 of 20

The counts come from ``signoff run signoff/tumaco_lane.toml --only mutants -j 4``
and ``signoff run signoff/tumaco_lin.toml --only mutants -j 4`` on the RTL of
that time. Release 1.0's own sign-off (run R1) drew differently in the top:
28 of 30 over all modules and 16 of 20 in control logic, with the control
survivors at ``ahb_slave.sv:128``, ``status_counters.sv:44`` and ``:57`` and
``delay_tracker.sv:156``. On release 1.1's RTL and bench,
``signoff run signoff/tumaco_lin_eco1.toml --only mutants -j 4`` (at commit 0bb627c) draws the
same mutants and gives 28 of 30 and 18 of 20. The SATS and HOLDS tests catch
the two ``status_counters.sv`` mutants, and the survivors are
``lane_error_terms.sv:127`` and ``clock_gate.sv:10`` over all modules and
``ahb_slave.sv:128`` and ``delay_tracker.sv:156`` in control logic.

On release 1.2's RTL and bench, ``signoff run signoff/tumaco_lin.toml --only
design,bench,mutants,coverage -j 6`` and the same with
``signoff/tumaco_lane.toml`` passed every check that they ran.

.. list-table:: Release 1.2's function checks
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
     - Survivors
   * - ``tumaco_lane``
     - 27 of 30
     - 18 of 20
     - 95.8%
     - 91.4%
     - ``lane_window.sv:45``, ``tumaco_lane.sv:141``, ``lane_error_terms.sv:67``,
       ``tumaco_lane.sv:138`` and ``:232``
   * - ``tumaco_lin``
     - 28 of 30
     - 18 of 20
     - 97.1%
     - 95.4%
     - ``lane_error_terms.sv:127``, ``clock_gate.sv:10``, ``ahb_slave.sv:150``
       and ``delay_tracker.sv:156``

Every survivor at both levels is in the table of survivors above and keeps
its answer there. The top's survivors are release 1.1's, with the ID change
moving one line in ``ahb_slave.sv``, and no mutant fell in the ID read or the
revision cells. The whole sign-off of both levels in release 1.2's release run
(run R3) left the same nine survivors. With ``abort_windows`` in the bench,
``signoff run signoff/tumaco_lin.toml --only lock,design,bench,mutants,coverage``
on commit c4ab488 passed with the top's same four survivors (bench 17 of 17
items, lines 97.1%, branches 95.4%).

Not covered
===========

R12 and R14 are covered at the top by ``corrections``, whose three trained
rounds are a correction that crosses 0 (one hold), one that crosses 4 (one
skip, with LOAD_M one frame past the load frame), and a round at 100 ppm with
a skip between the window and the load. The case generator refuses a round
whose correction does not make its hold or skip, or whose skip is missing.
The run compares the Newton step, DRIFT_NOW, STATUS, LOAD_M and LOAD_FRAMES,
every output cycle before the load and about 100 frames after it, and every
lane's SKIPS, HOLDS and SATS with the models. The lane's unit harness has
both crossings too. R15 is covered by the divider simulation (``make
sim-dividers``, which passes on this bench's sources), which drops ``rst_n`` at each of the four count values for a
long pulse, the two-cycle minimum and a one-cycle glitch and finds no short
ck_d2 or ck_d4 period, and by the profile writes of ``ordering`` that meet
``rst_n`` at every ck_adc cycle. The bench sees only ports, so it cannot
measure a divided-clock period itself.

With the mended AHB port and training control, before they were merged,
``corrections`` fails with ``corrections round 0: the table has no window at
120 with a load 1484 frames later``, and ``ordering`` with ``STATUS
0x00000002: WAITING not seen between the aborted Newton step and the
window``. Both pass on release 1.2's RTL with this bench. The longer wait
states of the mended port move the window of the first round outside the
table of ``corrections``, and the cause of the ``ordering`` failure was not
traced.

At 62.5 MHz the fault report gives a hang with the address phase about 30,
20 and 14 ns before ``rst_n`` falls. On release 1.2's RTL ``port_resets``
hangs only with the address phase 13.4 to 16 ns before the fall, and ends
with ERROR and still takes effect with it up to 7.4 ns before or 3 ns after
the fall. With it 18 to 40 ns before, every access ended with ERROR or OKAY
as it should.

These cases are not covered by the runs:

* A release of the family that the soft reset follows within 20 cycles
  shows no ``out_valid``, so ``port_resets`` counts it as one release and
  cannot tell it from a single late release. At 62.5 MHz the run sees two
  releases only for writes that end up to one cycle before ``rst_n`` rises.
* Round 2 of ``closed_loop`` is judged by its timing error only, because its
  window and load frames depend on round 1. Its output frames after each load
  are not compared, for the same reason. ``train_gaps`` compares its round 2
  bit for bit, but no output frames.
* After round 2 of ``train_gaps`` the model leaves a timing error of about
  0.014 sample at the load frame and 0.03 sample 1,024 frames later, because
  round 1 from drift 0 leaves 20 ppm. The run therefore checks only that the
  error falls, not the limit of 0.01 sample.
* An owned-SRAM access served in a command's done period (R18). The
  DELAY_LOAD writes of ``abort_windows`` are taken there, but no run checks
  an SRAM access or another command in that period. The design review
  records the outcomes from the reviewer's own bench.
* The PROFILE_LOAD polls of ``status_polls`` land in the done period only at
  the hclk phases found by running, and a change of the load's length can
  move them off it.
