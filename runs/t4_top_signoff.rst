T4: the top's second whole sign-off
===================================

``signoff run signoff/tumaco_lin.toml -j 6 --record`` was run on the top
rebuilt at commit 55b3387 (the layout of make's ``top-eco``, 66 minutes). Since
run T3 the RTL hands every ck_adc-to-ck_d4 crossing over through copies that
change only at the edge ending divider count 0, the bench drives the AHB pins
from a module, the top's flow repairs hold in shift mode, and its ECO balances
the port registers' clocks.

.. image:: images/t4_top_routed.png

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 659 s
   PASS  clocks       28 of 28 items passed, 2561 s
   PASS  drc          3 of 3 items passed, 3693 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  structure    6 of 7 items passed, 86 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  sdc          21 of 22 items passed, 2562 s
   FAIL  slack        31 of 36 items passed, 1513 s
           fail hold/func/SS: -0.098033 ns (at least 0), u_delay_tracker.load_m[10]$_DFFE_PP_/QN to u_register_bank.drift_setting[7]$_DFFE_PP_/SI; 69 of 12063 endpoints miss
           fail hold/shift/FF: -0.029032 ns (at least 0), u_capture_control.g_lane[2].word[1][6]$_DFF_P_/QN to u_memory_bank.g_lane[2].u_capture.u_macro/wd_in[38]; 73 of 16922 endpoints miss
   SIGNOFF FAIL tumaco_lin (not signed off): 26 passed; failed: structure, slack, sdc; not applicable: frozen, antenna, rebuilt, faults, record

Every gate-level run now passes on both netlists from every start, and the
port registers lie within 5% of the period of their mean at every corner, so
the port skew miss of run T3 is closed. The three failures have these causes:

- ``ahb_htrans[0]`` is unread. The slave takes a transfer on ``htrans[1]``
  alone, answering BUSY as IDLE and SEQ as NONSEQ. It is now listed under
  ``[[allow]]`` with that reason.
- The crossing-copy exception named the tracker's registers with an escaped
  bracket (``drift\[*``). The router's database matched it, but sign-off reads
  the layout from DEF, where the names carry their own escapes, and found no
  such instance. The exception was therefore missing at sign-off, and the
  copies' scan-input paths into ck_d4 registers missed hold by up to 98 ps
  in functional mode. The patterns are now plain (``drift*``).
- In shift mode, the capture words missed hold into the memories' data pins
  by up to 29 ps at FF. The functional exception had relaxed those paths, so
  the flow added no delay there. The words are now left out of the exception,
  and the flow repairs those paths in functional mode.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup slack, func (ps)
     - +31.0
     - +262.6
   * - hold slack, func (ps)
     - -98.0
     - -57.8
   * - hold slack, shift (ps)
     - +6.3
     - -29.0
   * - lines / branches covered
     - 96.8% / 94.5%
     -
   * - mutants caught, all / control
     - 93.3% / 80%
     -
   * - power on the bench workload, lanes and memories included
     - 131.2 mW
     -
   * - static IR drop of the top
     - 0.88% (6.1 mV)
     -

The command wrote this run's figures to ``runs/signoff.csv`` although it failed; run T5's replace them.
