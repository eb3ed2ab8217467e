A1: spare cells in both levels
==============================

Release 1.2's sources were taken through the flow with the spare cell stage
between the scan stitch and detailed placement: the lane from the floor plan to
its final database, views and layout (``make lane-final``), and the top from
synthesis to its final database (``make top-final``), all on four threads. The
lane's RTL is release 1.1's, so its synthesis was reused. The stage placed 64
groups in the lane and 304 at the top, 11 cells each.

Every spare cell was counted in every stage's database, from the spares stage
to the final one. All 704 of the lane and all 3,344 of the top were there in
each, on their planned cells and places, the registers among them.

The first top placement gave groups only to the lattice cells that held logic
after global placement. The floor plan check then failed on the placed top:

.. code-block:: text

   FAIL spare_spread                 59 of 28360 cells farther than 15.0 um from a spare group, the farthest 24.49 um (load_slew12555)

Nearly all of the 59 were buffers that repair had put along the SRAM edges and
between the SRAMs above ``u_lane2``, in lattice cells that held no logic
before. Groups now also go to the neighbours of every lattice cell that holds
logic, and the placed top passed with 13.01 um at the farthest.

The sign-off reader also stopped on the first routed lane, because each
group's tie net had the name of its tie cell. The nets are now named
``spare_COLUMN_ROW_low``.

.. list-table:: Figures, flow reports at SS unless marked
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Spare groups / cells
     - 64 / 704
     - 304 / 3,344
   * - Share of the level's placed cells
     - 1.68% of 41,909
     - 10.06% of 33,246
   * - Farthest cell from a group, placed / routed (um)
     - 13.2 / 13.3
     - 13.0 / 13.0
   * - Utilization, placed / routed without fill
     - 60.5% / 63.4%
     - 10.6% placed
   * - Setup WNS placed / worst slack routed (ps)
     - +19.7 / +0.6
     - +83.4 / +14.7
   * - Hold worst slack routed, SS / FF (ps)
     - +21.8 / +8.8
     - +12.8 / +0.8
   * - Detailed route markers
     - 0
     - 0

Release 1.1's routed lane had +12.9 ps of setup slack in the same report,
where this lane has +0.6 ps. The lane's RTL and flow are otherwise the same,
so the fixed groups, which the placer must work around, cost about 12 ps.

Sign-off on the routed lane, ``--only logic,equiv,rtl``: size, structure,
crossings, equiv and rtl passed, before the configurations named the spares
and again after. ``--only constrained`` passed, with the spare registers
unclocked. ``--only slack`` failed by 1.4 ps at the slow corner:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 409 s
         fail setup/func/SS: -0.001381 ns (at least 0), div_phase[1] to held_ref_data[31]$_DFFE_PP_/D; 3 of 12875 endpoints miss, by 0.003041 ns in all

Release 1.1's lane had +10.5 ps there (run L3). The failing path runs from the
``div_phase`` port, under its 565 ps input budget, through three hold buffers
(``hold6441`` to ``hold6443``, 125 ps) to a register on the late ck_adc branch.
No spare cell is on the path. The miss most likely comes from the placement
that moved around the fixed groups, which changed the hold repair on this port
path, but no run without spares on the same sources was made to show it. It is
not mended here and stands open for release 1.2.

Not run: the top's ECO stages, sign-off of the top, and the rest of the lane's
sign-off.
