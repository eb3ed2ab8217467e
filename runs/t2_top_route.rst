T2: the top routed
==================

With the fixes that run T1 called for (commit cc91ae7), the top was routed to
GDS by ``make top-final``.

.. image:: images/t2_top_routed.png

The SRAM band now hangs from the north clearance, which leaves a 24 um strip
above the lanes for their buses. The pass-through's first stage keeps the
channel's west 7 um, so its port buffers stay in the channel, and soft
blockages keep other cells out of the channel's mouth. The SRAMs sit on the M4
tracks, and ``u_lane2``'s two SRAMs swap sides so that short reference SRAMs
flank the corridor. The clock trunk delays each lane pin to 595 ps less the
lane's own insertion (263.0 ps).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - global route, edges over the held-back capacity
     - 3,187
     - 35
   * - global route, edges short of real tracks
     - not counted
     - 0
   * - router markers after detailed route and fill
     - not routed
     - 0
   * - setup at SS, WNS / TNS (ps), failing endpoints
     - -64.2 / -1,168.6, 47
     - -28.8 / -176.3, 14
   * - hold at SS / FF (ps)
     - +17.2 / +3.2
     - +17.4 / +5.6
   * - setup at FF (ps)
     - not reported
     - +261.4

The 14 setup misses all end at ``u_estimator.u_solver.load_drift``, on a
one-cycle path from the ck_adc register ``u_delay_tracker.drift`` into ck_d4
that hold repair lengthened with seven buffers. They are left to a scripted
ECO on the routed database. The clock targets measured on a hand route of this
state met every window at SS (ck_adc lane flops 558 to 627 ps, divided-clock
lane flops 672 to 689 ps, worst crossing pair 89.5 ps); the FF insertion (300
to 373 ps) is the specification's listed miss.
