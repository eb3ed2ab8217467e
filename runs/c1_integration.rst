C1: release 1.2 integrated
==========================

Runs N1 and A1 built the scan enable tree and the spare cells apart. Run C1
built both levels from the merged sources of release 1.2 (commit c1ce44c, the
STATUS rule, the revision field, the tree and the spares together) with eight
threads, to the lane's final database and views and to the top's shift ECO.
Its build folder was lost with the machine, so the figures below come from the
stage reports and probe logs as they were read during the run, and no picture
of it was kept.

The lane
--------

The lane closed at its final stage with +6.5 ps of setup at SS in the flow's
report. Its timing sign-off (``signoff run signoff/tumaco_lane.toml --only
timing``) passed 30 of 30 slack items:

.. list-table:: Lane, run C1
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, functional, SS (sign-off)
     - +3.8 ps, ``div_phase[0]`` to ``held_ref_data[51]``
   * - Hold, functional, FF (sign-off)
     - +8.1 ps
   * - Setup from ``scan_enable``, shift, SS (sign-off)
     - +2,766 ps
   * - Cells, of them spare cells
     - 41,981, 704 (1.68%)
   * - Utilization after placement
     - 61.1%
   * - Scan enable tree
     - 480 cells

The worst setup path is a port path that hold buffers fill from the other
side, so its margin is thin but does not come from the spares. ``make
lane-check`` and ``make sim-scan`` passed on this lane.

The top
-------

The top placed 3,311 spare cells and a scan enable tree of 566 cells. After the
functional ECO it had +9.2 ps of setup at SS and +6.9 ps of hold at FF, with one
router marker, an M6 spacing fault between the pass-through net ``pt_in[251]``
and the edge of ``u_lane1``.

The shift ECO then failed in two ways. A probe on the functional ECO's
database, with one corner loaded at a time, found real shift-mode hold misses
of up to -33.6 ps at SS and -6.3 ps at FF, all from divided registers of
``u_delay_control`` into ``u_delay_tracker``. In shift mode the divider bypass
clocks the divided registers early, and at SS it runs furthest ahead of the
functional tree. The stage loaded both corners in one session, where the
divided clocks mix the two corners' latencies. Its repair read misses that
neither corner alone has and put 112 ps of buffers on a functional path with
67 ps to spare, so functional setup fell to -45 ps. A session of the fast
corner alone fell to -115 ps, because the repair places its buffers where the
short paths join long functional ones.

.. list-table:: Top shift ECO, run C1
   :header-rows: 1

   * - Session
     - Functional setup, SS
     - Shift hold, SS
   * - Both corners, general repair
     - -45 ps
     - met in its own reading
   * - FF alone, general repair
     - -115 ps
     - not read
   * - SS alone, register inputs mended first
     - +3.2 ps
     - +10.5 ps

The fix, in the shift ECO stage: time the slow corner alone, and before the
general repair put a BUFx2 at each missing register's own input, placed at the
register, for up to four rounds. A buffer there delays only that register's
paths. Its net may be one that the stage keeps for the tight divided paths, so
the stage frees it for the insertion and keeps it again. That build mended 32
inputs and added 278 cells in all, and left FF hold at +6.9 ps. The functional
check of the ECO stage passed.

The router marker was still there after the shift ECO, since neither ECO
touched ``pt_in[251]``. The ECO stage now routes again, up to three times,
every net that the router's report names. That loop was added after this run,
so its first build is the release run.

What was not run
----------------

No whole sign-off of the top, no flat timing, no ``make scan-enable-timing``
and no shift simulation of the top ran on this build. The release run covers
them.
