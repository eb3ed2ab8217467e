N1: a designed scan enable tree
===============================

Release 1.1's ``scan_enable`` was a net that synthesis buffered for fanout and
timing repair then grew. At the top the shift-mode hold repair put 20 buffers at
the port and the rebuffering a daisy chain behind them, 43 cells deep, and the
enable reached the AHB read-data registers 3.1 ns after the port. Sign-off gave
the shift-mode setup from ``scan_enable`` +247.9 ps at SS, on the 10 ns bound
between ck_adc and hclk:

.. code-block:: text

   scan_enable (in)                                  6.6490
   hold22345/Y (BUFx4_ASAP7_75t_R)                   6.6853
   ...
   u_ahb_slave.ahb_hrdata[0]$_DFFE_PP_/SE            9.6930   data arrival time
                                            0.2479   slack (MET)

Run N1 built both levels from the RTL of release 1.2 with the tree that the
specification's scan enable section describes, with the flow of commit a8998bb
at 4 threads: ``make lane-final``, then ``make top-final top-eco``. The
detailed placement stage of each level takes synthesis's buffers out and builds
the tree from the port, and every tree net and cell is kept from repair. The hold
requirement came from STA on run R2's routed top in shift mode. Every stage
summary reports the tree whole (480 cells in the lane, 585 at the top).

.. list-table:: Before and after (flow views, make scan-enable-timing; stage reports)
   :header-rows: 1

   * - Figure
     - Run R2
     - Run N1
   * - Buffers and inverters on ``scan_enable``, lane / top
     - 329 / 318
     - 480 / 585
   * - Deepest path from the top's port, cells
     - 43
     - 26
   * - Latest arrival at a scan register, SS
     - 3,099.6 ps
     - 1,101.0 ps
   * - Spread of the arrival, SS
     - 2,501.2 ps
     - 507.4 ps
   * - Shift setup slack from ``scan_enable``, SS
     - +203.4 ps (+247.9 ps at sign-off)
     - +2,339.7 ps
   * - Shift hold slack from ``scan_enable``, SS / FF
     - +110.7 / +46.1 ps
     - +104.2 / +61.5 ps
   * - Top shift-mode hold repair before routing
     - 967 endpoints, 531 buffers
     - 163 endpoints, 538 buffers
   * - Top shift ECO, hold buffers
     - 133
     - 143

The hold endpoints that the shift-mode repair still finds are on other paths,
since the repair met hold everywhere and could not have reached the tree. They
fell from 967 to 163, while the buffers that the repair inserts stayed about
the same.

Functional and shift timing stayed met. The top after its ECOs has +20.9 ps of
setup and +18.3 ps of hold at SS, and +284.9 ps and +6.9 ps at FF. The lane's
final stage has +20.2 and +18.3 ps at SS, +166.8 and +9.8 ps at FF. Flat timing
(``scripts/flat_timing.tcl`` on the flow's netlists and SPEFs, not on
sign-off's extraction) passed in both modes at both corners, with functional
setup at +20.2 ps (SS), shift setup at +2,188.3 ps (SS) and hold at +18.3 ps
(SS) and +6.9 ps (FF) in both modes. The lane's timing sign-off (``signoff run
signoff/tumaco_lane.toml --only timing``) passed 30 of 30 slack items, with
+21.5 ps setup and +9.7 ps FF hold in functional mode and +2,762.5 ps setup in
shift mode. The shift simulations passed every chain of the final netlists, 12
in the lane and 56 at the top, with no SRAM selected or written in 1,542 shift
cycles.

The first build of this run left the tree's cells off the supplies until the
final stage, and the floor plan check of the placed levels failed on 960 (lane)
and 1,186 (top) supply pins. The tree script now joins them, and the figures
above come from the rebuild after that fix, from the lane's detailed placement
on. After the timing repair behind the clock tree, its lane had four cells
more than the first build's.

Not run: the top's full sign-off, and sign-off's timing of the top. The top's
figures come from the flow's reports and from flat timing on the flow's
extraction.
