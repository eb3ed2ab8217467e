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
specification's scan enable section describes, at 4 threads, in the worktree's
own build folder: ``make lane-final``, then ``make top-final top-eco``. The
detailed placement stage of each level takes synthesis's buffers out and builds
the tree from the port, and every tree net and cell is kept from repair. The hold
requirement came from STA on run R2's routed top in shift mode. Every stage
summary reports the tree whole (480 cells in the lane, 593 at the top).

.. list-table:: Before and after (flow views, make scan-enable-timing; stage reports)
   :header-rows: 1

   * - Figure
     - Run R2
     - Run N1
   * - Buffers and inverters on ``scan_enable``, lane / top
     - 329 / 318
     - 480 / 593
   * - Deepest path from the top's port, cells
     - 43
     - 26
   * - Latest arrival at a scan register, SS
     - 3,099.6 ps
     - 1,086.5 ps
   * - Spread of the arrival, SS
     - 2,501.2 ps
     - 485.8 ps
   * - Shift setup slack from ``scan_enable``, SS
     - +203.4 ps (+247.9 ps at sign-off)
     - +2,340.3 ps
   * - Shift hold slack from ``scan_enable``, SS / FF
     - +110.7 / +46.1 ps
     - +128.2 / +52.3 ps
   * - Top shift-mode hold repair before routing
     - 967 endpoints, 531 buffers
     - 91 endpoints, 379 buffers
   * - Top shift ECO, hold buffers
     - 133
     - 114

Functional and shift timing stayed met. The top after its ECOs has +14.3 ps of
setup and +19.3 ps of hold at SS, and +289.9 ps and +7.2 ps at FF. The lane's
final stage has +14.9 and +21.8 ps at SS, +166.4 and +9.8 ps at FF. Flat timing
(``scripts/flat_timing.tcl`` on the flow's netlists and SPEFs, not on
sign-off's extraction) passed in both modes at both corners, with shift setup at
+2,139.0 ps (SS) and shift hold at +19.3 ps (SS) and +7.2 ps (FF). The lane's
timing sign-off (``signoff run signoff/tumaco_lane.toml --only timing``) passed
30 of 30 slack items, with +19.1 ps setup and +9.7 ps FF hold in functional
mode and +2,756.5 ps setup in shift mode. The shift simulations passed every
chain of the final netlists: 12 in the lane and 56 at the top, with no SRAM
selected or written in 1,542 shift cycles.

Not run: the top's full sign-off, and sign-off's timing of the top. The top's
figures come from the flow's reports and from flat timing on the flow's
extraction.
