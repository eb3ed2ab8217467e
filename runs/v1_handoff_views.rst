V1: the block's hand-off views from make handoff
================================================

``make handoff`` builds ``build/handoff/`` from the final databases of both
levels. Here they were those of run T7 (commit bb32e9d): the top's ECO database
``build/top/eco/final.odb`` with its SPEF, and the routed lane
``build/lane/final/final.odb`` with its SPEF and its abstract. The top's views
are written one corner to a session: its Liberty at SS, TT and FF in functional
mode from the constraints without port drivers, with the lane's view of the
same corner as the macro, its abstract from the SS session, and the
constraints of both modes at each corner as the timer writes them. Those
sessions read the SPEF before the constraints, so that each port budget takes
its reference register from the extracted tree, as sign-off does. The GDS,
netlists, SPEF, the lane's views, the source constraints and the divider-phase
testbench, command and last log are copied. The manifest gives every file with
its size and SHA-256, the inputs likewise, the commit and the run.

The checkout was commit 8e3d666, whose RTL (the SRAM wrappers' change) is newer
than these databases, so make would have rebuilt both levels first. The run was
therefore given ``-o`` for each database, view and the divider log::

   make handoff RUN=T7 -o build/top/eco/final.odb -o build/top/eco/tumaco_lin.spef ...

The manifest marks the work tree as dirty, for edits to the top's testbench
and test cases that the hand-off does not read. Into an empty
``build/handoff/``, the run took 102 to 132 s of wall time over four runs
(about 140 s of CPU, at most 2 threads, 1.1 GB in one session), and every run
gave byte-identical views. The input checksums in the manifest equal those of
the T7 clean clone's build, except the two GDS files, which were streamed again
from the same DEFs and differ only in their date records. The views committed
under ``views/`` (LEF, three Liberty files, six SDC files) are held to the
build by sign-off, and ``make signoff`` now builds the hand-off before its
sign-off runs:

.. code-block:: text

   signoff run signoff/tumaco_lin.toml --only rebuilt --out build/h_handoff/rebuilt
   PASS  rebuilt      10 of 10 items passed, 5 s

Loading the views
-----------------

``make handoff-check`` (8 minutes) loads the LEF and GDS of both levels in
KLayout, and the netlists, Liberty, SPEF and written SDC in OpenSTA. The top's
abstract has its 842 signal pins on the outline, the supply on M7 and
obstructions on M1 to M7. Every pin shape of each abstract lies in its GDS under
the same name, and the lane inside the top's GDS has the same 1,008,188 shapes
and instances as the lane's own GDS.

.. list-table:: Signal pins of tumaco_lin by edge and layer
   :header-rows: 1

   * - Edge
     - M3
     - M4
     - M5
     - M6
     - M7
   * - West
     -
     - 29
     -
     - 22
     -
   * - East
     -
     - 36
     -
     - 29
     -
   * - North
     - 237
     -
     - 142
     -
     - 90
   * - South
     - 110
     -
     - 82
     -
     - 65

Each written SDC was read on the top's netlist and SPEF with the lane's
Liberty of its corner, each Liberty of the top in a chip netlist that places
the block once, and the lane's netlist with its SPEF once:

.. code-block:: text

   PASS unmatched_netlist_func_slow: 0 objects not found, 0 warnings in all
   PASS check_setup_netlist_func_slow: no unconstrained endpoint, unclocked register, input without delay, loop or generated clock fault
   PASS parasitics_netlist_func_slow: 0 loaded drivers without parasitics, 0 partly annotated, 58 outputs that drive nothing
   PASS unmatched_model_func_fast: 0 objects not found, 0 warnings in all
   PASS parasitics_lane_netlist_slow: 0 loaded drivers without parasitics, 0 partly annotated, 18 outputs that drive nothing

All 52 items passed, in both modes at all three corners. The worst slacks of
the netlist sessions lie close to sign-off's, which extracts its own
parasitics:

.. list-table:: Top's worst slack (ps), sign-off of run T7 against the hand-off sessions
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +17.4 / +15.4
     - +231.8 / +231.7
     - +299.4 / +293.2
   * - setup, shift
     - +1227.4 / +1195.4
     - +1994.2 / +1973.5
     - +2430.6 / +2417.8
   * - hold, func and shift
     - +21.5 / +21.4
     - +11.9 / +12.1
     - +7.2 / +7.2

``make check-handoff-spoiled`` shows that the checks fail on spoiled views: SDC
with a port renamed and the output delay of ``out_valid`` removed (3 objects
not found, 1 unconstrained endpoint), an abstract with ``ck_adc`` moved 1 um
inward, a written view holding an absolute path, and lane parasitics without
their first net.

What was not checked
--------------------

- The chip sessions only show that each Liberty reads, links and takes the
  constraints' port names. Their port budgets count from the clock pin, so
  their slacks (-461.5 ps setup at SS) are not the block's, and the arcs were
  not compared with the netlist's timing.
- Writing the Liberty leaves out path exceptions with ``-through`` or ``-to``,
  and the tool warns that the model may be too tight. In these constraints
  they are the multicycle paths into the lanes and the bounds between clocks,
  all inside the block. Whether any port arc moves was not checked.
- In functional mode the timer lists all 2,616 register clock pins of ck_d2
  and ck_d4 as seeing more than one clock, with the source constraints as
  well. This is noted in each report and not judged.
- No DRC or LVS was run on the copied GDS, and the SRAMs stay empty cells. The
  GDS files carry date records, so they are not byte-stable between streams.
- The Liberty area (42,388 um2 at SS) is not the outline's 105,746 um2. Take
  the outline from the LEF.
- The divider-phase log is the last run in the build folder, whose file list
  is the RTL of commit bb32e9d. It was not run again for this record. Make
  reruns it for the hand-off when the RTL or the testbench is newer than the
  log.
- The integration notes still describe the views as uncommitted and without TT.
