B1: delaying the divider bypass
===============================

In shift mode each divider's clock mux passes ck_adc straight to the divided
tree, past the divider register, its output buffer and the pads on its loads.
``scripts/bypass_offset.tcl`` measured the divided registers' mean arrival in
both modes on the routed databases of run T7, each corner in a session of its
own:

.. code-block:: text

   tumaco_lane slow func:  115 registers, mean 380.3 ps; shift 276.8 ps
   tumaco_lane fast func:  mean 194.0 ps; shift 147.4 ps
   tumaco_lin  slow func:  ck_d2 1047 registers 688.0 ps, ck_d4 1560 registers 683.6 ps
   tumaco_lin  slow shift: ck_d2 552.2 ps, ck_d4 560.6 ps
   tumaco_lin  fast func:  ck_d2 365.6 ps, ck_d4 367.5 ps; shift 313.2 and 318.8 ps

The gap is 103.5 ps in the lane and 123.0 to 135.8 ps at the top at SS, 46.6
to 52.4 ps at FF, more than the 70 ps that the documents had assumed.

Two changes to the clock tree stages of both levels moved the mux's bypass
input onto the divider register's own clock net and delayed it with BUFx4
buffers, the last one sized to the target (commit 5fd0611 and a working copy
after it). Each was built from the lane's clock tree stage to the top's ECO at
8 threads, with the SRAM deselection of commit fdfc245 in the RTL.

.. list-table:: Shift-mode hold repair and functional timing at SS (flow reports)
   :header-rows: 1

   * - Bypass
     - Top before routing
     - Top shift ECO
     - Lane
     - Top setup / FF hold after the shift ECO
   * - not delayed (run T7)
     - 1,121 endpoints, 607 buffers
     - 9 endpoints, 167 buffers
     - 1 endpoint, 51 buffers
     - +13.5 ps / +7.2 ps
   * - divided registers at the late branch (B1 at 382.1 and 312.0 ps, 3 buffers each)
     - 2,249 endpoints, 1,075 buffers
     - 15 endpoints, 617 buffers
     - 19 endpoints, 211 buffers
     - +2.6 ps / +1.4 ps
   * - matched to the divided input (B1 at 445.9 and 369.4 ps)
     - 2,719 endpoints, 1,985 buffers
     - 106 endpoints, 1,601 buffers
     - 1 endpoint, 51 buffers
     - stopped: ``added cell hold30280 leaves fast hold at 4.367950 ps``

Both changes made the shift-mode repair larger, and the second also took
13.5 ps of functional setup in the shift ECO (+16.1 ps before it) and left FF
hold at 1.4 ps. Shift mode clocks the ck_adc family from ck_adc alone, and the
ck_adc chains hold ck_adc and divided registers side by side, so moving the
divided registers later moved them against their chain neighbours and the
ck_adc registers across the crossings. The bypass stays as run T7 built it
(commit b7de335), and the specification's clocking section gives these
figures. A third position, with the divided registers at the ck_adc
registers' own mean arrival, was not built.

The lane's functional timing with the late-branch bypass was +16.3 ps setup
and +9.2 ps FF hold after fill, against +14.1 and +9.3 ps in run T7.
