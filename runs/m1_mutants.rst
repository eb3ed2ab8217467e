M1: mutants on the RTL as synthesis reads it
============================================

``signoff run --only mutants`` first runs the bench on the RTL as synthesis
reads it. At commit 5e10f71 nine of the ten runs failed there, although all
passed on the RTL as written::

   BENCH FAIL workload: 6 mismatches, first: LOAD_M 0 differs from APPLY_M 2167
   BENCH FAIL linearizer: ... profile slot 11 word 0 reads 0x...0084

Two constructs were read differently. The byte merge of a bus write into a
wide SRAM word was written at a variable offset, and synthesis turned it into a
select that fell outside its source, so every written byte was lost. The AHB
address decode was fed only by the bus pins, and the simulator settled it once
at time zero after that reading. Both were rewritten with constant positions
and with the decode gated by ``ahb_hready`` (commit df10980). The clock
divider's register is kept out of mutation, because its divided edge must fall
in the time step of its ck_adc edge.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - lane
     - 26 of 30 caught
     - 17 of 20 caught
   * - top
     - 26 of 30 caught
     - 16 of 20 caught

Both pass the bars. The survivors are listed in ``doc/verification.rst`` with
the tests added for them.
