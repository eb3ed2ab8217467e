S1: lane size and FARROW_TAPS
=============================

The lane was synthesized at 941 ps (SS, LVT, RVT and SLVT) at each legal
``FARROW_TAPS``, and the closed-loop training run of the testbench was run at
3 and at 4 taps, from commit 85cdedc onwards.

.. list-table::
   :header-rows: 1

   * - FARROW_TAPS
     - Cells
     - Registers
     - Closed loop after two rounds
   * - 3
     - 37,738
     - 5,980
     - 0.88 sample (fails the 0.01 limit)
   * - 4
     - 42,169
     - 6,400
     - 0.005 sample
   * - 5
     - 43,769 (40 ps short of the clock)
     - 6,800
     - not run
   * - 6
     - 47,939
     - 7,216
     - not run

Three taps is the value nearest the planned 26,000 cells, but its subfilters
are about 0.09 sample off at mu = 0.5, so the Newton loop settles far from the
true delay and the corrected output lies up to about 900 LSB off the ideal grid.
That cuts function, so the planned 4 taps were kept (commit eb0d310). The lane
stays well above the plan at any setting: its 37 two-cycle products and about
6,400 pipeline and coefficient registers are the function itself. The flow's
own synthesis with scan-ready flops gave 39,126 cells, which the floor plan is
sized from.
