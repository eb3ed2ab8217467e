========
Releases
========

Each release of ``tumaco_lin`` is one commit of this repository. ``make``
rebuilds every release's databases from the commit's own files, so a release is
named here by its commit and not by a tag, which a copy of the repository may
not carry. The sign-off verdicts are those of the release run named in each
section, made on a clean clone with an empty build folder, unless the
release's section says otherwise.

Rebuilding a release
====================

Each release is rebuilt from its own commit, never from a later one, since
``main`` moves on and drops what served only the earlier releases (release
1.1's patches and its sign-off configuration, for example). To rebuild and sign
off a release, check out its commit into a fresh folder and run its own
``make signoff``:

.. code-block:: sh

   git clone REPOSITORY tumaco-lin-1.1
   cd tumaco-lin-1.1
   git checkout 0bb627c
   ln -s /path/to/an/empty/folder build
   make signoff SIGNOFF_FLAGS=--record
   make handoff handoff-check

At commit 0bb627c, ``make signoff`` rebuilds release 1.0's lane and top and
then makes release 1.1's change on that top (``make eco1``), and signs off
``signoff/tumaco_lin_eco1.toml``. At commit b35f1f1 it rebuilds and signs off
release 1.0. At commit 28cbc84 it rebuilds and signs off release 1.2's lane
and top, at commit d126de1 release 1.3's, and at commit b079c2a release 1.4's.
The build is deterministic: run R2 rebuilt release 1.0's parasitics byte for
byte from the same commit, run R5 rebuilt release 1.4's first top to the same
DEF and netlist, and run R6 rebuilt both levels on a clean clone to the same
GDS as an earlier build of the same files.

Release 1.4
===========

Commit: b079c2a. Release run: R6 (``runs/r6_release.rst``), on a clean clone
with an empty build folder, in three parts. The RTL is that of commit 2db7586,
which run R5 first signed off in the repository's own checkout with the build
folder of the session before. That layout missed flat timing in shift mode at
FF by 0.4 ps at one register input, a check that R5 had not run. Commit
fd302e3 mends it with a second pass of the top's shift ECO at FF, and commit
b079c2a commits the views of that layout.

Release 1.4 mends the read-back of SOFT_RESET and meets every clock target at
SS. It is a new layout of the top from synthesis to GDS, not an ECO, with
release 1.3's floor plan, pins and abstract. The lane is release 1.3's,
rebuilt from the same files to the same GDS. Its changes:

- SOFT_RESET reads 0 whenever the port sees the release withdrawn. A write
  made while ``rst_n`` holds the family in reset read back 1, 0, 0, 1 and 0
  in release 1.3, so software polling for 0 could take the soft reset as done
  before it was sent (review R49).
- The ID register reads 0x7475_0104.
- Each divided clock's branch of the top's tree is built again on its own
  after the tree, and the divided clock's root buffer is sized after its
  delay buffers. The top's ck_d4 registers stand at 672.5 to 694.2 ps at SS,
  and the worst crossing pair at 89.9 ps (100.2 ps in release 1.3).
- The top's shift ECO runs at SS and then at FF, each corner in a session of
  its own, and the FF pass buffers the register inputs still under the hold
  margin (two in this layout).
- Layout streams carry no time stamps, so a stream of the same layout gives
  the same bytes.

Verdicts of run R6:

- Lane: SIGNOFF PASS with the release bars, 28 checks (first part, commit
  0bcff7b; the lane's inputs are the same at commit b079c2a).
- Top: SIGNOFF PASS with the release bars, 31 checks (third part, commit
  b079c2a). The first part's pass, on the layout without the FF pass, and the
  second part's, whose ``rebuilt`` check read a stale hand-off, are
  superseded.
- Own checks: the clock targets pass at SS and miss every FF window, as in
  every release (``signoff/pending``). Flat timing (worst hold +4.9 ps, at
  FF in shift mode), the IR-drop sum (1.14%), the scan enable check, the
  threshold mix, the floor plan checks of both levels on the placed and the
  final layouts and the simulations pass.
- Hand-off: ``make handoff``, ``make handoff-check`` and ``make
  check-handoff-spoiled`` pass.

Open items: the FF insertion windows, as in every release; review R20's ABORT
windows (R27); the lane's thin setup margin (+3.8 ps); and the review rows
that are still open (R33's flow part and R36's strip).

Release 1.3
===========

Commit: d126de1. Release run: R4 (``runs/r4_release.rst``), made in the repository's own
checkout with a build folder that was empty at its start, not in a clean clone.

Release 1.3 mends five faults of release 1.2 at the ports, and is a new layout
of the top from synthesis to GDS, not an ECO. The lane is release 1.2's, rebuilt
from the same files, and the top keeps release 1.2's floor plan, pins and
abstract. Its changes:

- READY follows a port release that the reset sequencer withdraws at each
  family reset once the port has seen it, and raises again only after the port
  reports READY clear and no request. The ck_d4 end of the handshake stays in
  reset until then. A write that meets a short ``rst_n`` or a soft reset now
  ends with ERROR and no effect, or OKAY with its effect, at any hclk up to
  250 MHz, and is always answered.
- The port takes a write's data at the first data-phase edge, and starts the
  request, or the soft reset of a SOFT_RESET write, only once the synchronized
  ``hresetn`` shows that it was high at that edge. Isolated writes take two
  more wait states, at most 12 at 250 MHz.
- The estimator steps its cascades in every cycle of the window, and a pair
  with ``adc_valid`` low adds nothing, so invalid frames drop only their own
  terms (time index ``n = 4*(m - m0) + l``).
- CLAMPED belongs to the correction that is loaded, and LOAD_FRAMES changes
  when the correction is sent, so an ABORT that stops the load changes
  neither.
- The ID register reads 0x7475_0103.

Verdicts of run R4:

- Lane: SIGNOFF PASS, 27 checks passed, and SIGNOFF PASS with the release
  bars, 28 checks.
- Top: SIGNOFF PASS, 30 checks passed. The release bars were not run on the
  top.
- Own checks: all pass but the clock targets. At FF every insertion window is
  missed, as in every release. At SS every window is met, and one crossing
  pair stands at 100.2 ps against 100 ps (``u_profile_loader.coef_data[43]``
  to a register of ``u_lane3``), which is new in this release. Both stand in
  ``signoff/pending``.
- Hand-off: ``make handoff`` and ``make handoff-check`` pass, and the four
  spoiled inputs fail.

Open items: the two clock target misses above; the top's thin hold margin
(+1.5 ps at SS in sign-off); the lane's thin setup margin (+3.8 ps); no bench
run of a SOFT_RESET write that meets ``hresetn``; and the open items of release
1.2 below, which this release does not change.

Release 1.2
===========

Commit: 28cbc84 (28cbc846457a15117cd82a53a467a58a343d6162). Release run: R3 (``runs/r3_release.rst``).

Release 1.2 is a new revision of every layer, built by the main flow from
``rtl/``, from the floor plan to GDS, and not an ECO. The floor plan, outline,
lane pitch, clocks, modes, SRAMs and port budgets are those of release 1.1, and
so is every pin: the floor plan draws the top's pins from a table taken from
release 1.1's abstract, and the abstract of release 1.2 equals release 1.1's
byte for byte. Its changes:

- Release 1.1's STATUS rule is part of the RTL and the bench (the bench's
  ``status_polls`` run), no longer a patch under ``eco/``.
- The ID register reads 0x7475_0102. Its revision field (bits 7 to 0) comes
  from a pair of kept tie cells for each bit, so that a later revision can
  change any bit by metal alone (``doc/interface.rst``, ID register).
- Both levels carry spare cell groups, placed by the spare cell stage after
  the scan stitch (``doc/spec.rst``, Spare cells): 704 cells in each lane and
  3,322 at the top.
- ``scan_enable`` is distributed by a buffer tree that the detailed placement
  stage builds and that no repair step touches. It reaches every scan
  register within 1,070.2 ps of the port at SS, and its shift-mode setup
  slack is +2,119.4 ps (``doc/spec.rst``, Scan enable tree).

Verdicts of run R3:

- Lane: SIGNOFF PASS, 27 checks passed (``make signoff``), and SIGNOFF PASS
  with the release bars, 28 checks.
- Top: SIGNOFF PASS, 30 checks passed (``make signoff``), and SIGNOFF PASS
  with the release bars, 31 checks.
- Own checks: all pass but the clock targets. At FF every insertion window is
  missed, as in releases 1.0 and 1.1. At SS the top's own ck_d4 registers
  start at 663.7 ps, 0.3 ps under their window, which is new in this release.
  Both stand in ``signoff/pending``. Every crossing pair is met, the worst at
  78.0 ps (98.7 ps in release 1.1).
- Hand-off: ``make handoff`` and ``make handoff-check`` pass, and the four
  spoiled inputs fail.

Open items: the two clock target misses above; review R20's ABORT windows,
which review R27 found that the planned metal change does not close; the thin lane
setup margin (+3.8 ps at SS in sign-off); the divider bypass, which still clocks the
divided registers early in shift mode, so that the shift ECO mends the hold
paths that it leaves (one buffer in run R3); and the review rows that are still open (R33's flow
part, R36 to R40, R41's check item and R43).

Release 1.1
===========

Commit: 0bb627c (0bb627ce6628bfed95f75c3acc1542d7e33897c9). Release run: R2 (``runs/r2_release.rst``).

Release 1.1 changes what a STATUS read shows at the end of a command. Each busy
bit (CAPTURE_BUSY, TRAIN_BUSY and PROFILE_BUSY) now stays set through the one
ck_d4 period in which the command's done bit is being set, so the first read
that shows the busy bit clear also shows the done bit. In release 1.0 a read in
that period saw neither bit, and a driver that waited for the busy bit to fall
and then checked the done bit reported a failed command. The rule and 1.0's
behaviour are given in the interface description, under Busy and done bits.
Command refusal, SRAM ownership, ABORT and every other register are as in
release 1.0.

The change is an ECO on release 1.0's routed top, as ``eco.mk`` makes it:

- The RTL and testbench changes are patches under ``eco/``, applied to a copy
  of the sources in ``build/eco1/src``. Release 1.0's ``rtl/`` and ``tb/`` are
  unchanged.
- Release 1.0's routed netlist is compared with the patched top's synthesis,
  register by register. The three registers that differ (``response_data``
  bits 0 to 2 of the register bank) are the points of the change.
- ``scripts/eco_points.py`` finds where each command's busy state enters its
  status bit and adds one two-input gate for each bit. ``flow/top_function_eco.tcl``
  places the three gates in free sites among locked cells and routes the 11
  nets that they touch, and nothing else.
- The changed netlist is proved equal to the patched synthesis, and sign-off
  compares it with the patched synthesis (equiv) and the patched RTL (rtl).

The lane is unchanged, and release 1.1 uses release 1.0's lane views.

.. list-table:: Release 1.1 sign-off (run R2)
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``signoff/tumaco_lane.toml``, make signoff
     - SIGNOFF PASS, 27 checks (the lane of release 1.0, rebuilt byte for byte)
   * - ``signoff/tumaco_lin_eco1.toml``, make signoff
     - SIGNOFF PASS, 31 checks; frozen figures 3 cells added, 0 removed,
       resized or moved, 11 nets rerouted, each within its goal
   * - ``signoff/tumaco_lin_eco1.toml``, release bars
     - SIGNOFF PASS, 32 checks
   * - own checks on the changed top
     - pass, except the FF clock insertion windows

The hand-off of release 1.1 (27 files) was built from the changed top and
passed ``make handoff-check``; the committed views in ``views/`` are those of
release 1.1. Release 1.0's top configuration, ``signoff/tumaco_lin.toml``,
still runs on its own, and ``make top-eco`` still rebuilds release 1.0's top
byte for byte (run R2 did so before the change).

Open items: the FF clock insertion windows are missed (``signoff/pending``).
Both levels give SIGNOFF PASS, but the block is not signed off while that
specification target is missed. The ID register reads 0x7475_0100 as in
release 1.0, so software cannot tell the releases apart by reading it. Known weaknesses carried from release 1.0:
the scan_enable buffer chain, which reaches the registers about 3 ns after the
port at SS; the divider bypass's early clock in shift mode; and the thin SS
crossing pair (98.7 of 100 ps).

Release 1.0
===========

Commit: b35f1f1. Release run: R1 (``runs/r1_release.rst``).

The first release: the lane hardened once and placed four times, the top with
nine SRAMs, routed to GDS, and the hand-off views.

.. list-table:: Release 1.0 sign-off (run R1)
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``signoff/tumaco_lane.toml``, make signoff
     - SIGNOFF PASS, 27 checks
   * - ``signoff/tumaco_lin.toml``, make signoff
     - SIGNOFF PASS, 30 checks
   * - ``signoff/tumaco_lane.toml``, release bars
     - SIGNOFF PASS, 28 checks
   * - ``signoff/tumaco_lin.toml``, release bars
     - SIGNOFF PASS, 31 checks
   * - own checks
     - pass, except the FF clock insertion windows

Open items: the FF clock insertion windows (``signoff/pending``). Both levels
give SIGNOFF PASS, but the block is not signed off while that specification
target is missed. Its STATUS read at the end of a command can show neither the
busy nor the done bit, which release 1.1 closes.
