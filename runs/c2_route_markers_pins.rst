C2: router markers beside a lane, and the top's pins
====================================================

Run C2 built release 1.2 twice from clean clones with eight threads (``make
lane-final``, then ``make top-final top-eco``), first at commit 8ec52ed, which
held run C1's fixes, and then at commit 1e19668. The lane took 5 minutes and
the top 13 to 14. Both lanes equal run C1's: +6.5 ps of setup at SS and +8.6 ps
of hold at FF in the final stage's report, 480 tree cells and 0 router markers.

A marker that a re-route cannot clear
-------------------------------------

At commit 8ec52ed the functional ECO again left one marker, and the three
re-routes of the ECO stage did not move it:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:pt_in[251] inst:u_lane1
   	bbox = (235.2780, 55.5520) - (235.3170, 55.5840) on Layer M6

The port ``pt_in[251]`` sits on the M7 track nearest to ``u_lane1``'s east
edge. The top's final stage takes the net up that track past the lane's north
end and down again on the next track. The ECO's router ripped the net up near
its port buffer, and the incremental global route gave it a guide that leaves
M7 beside the lane. There the M6 of every via is 39 nm from the lane's M6
obstruction, which the router's checker marks. A plain re-route, a temporary M6
strip along the edge and global-route adjustments of 1.0 on M2 to M6 over the
strip all gave the same guide and the same marker.

The ECO stage now keeps its re-route in ``flow/route_markers.tcl``. For a
marker against a hardened block's edge it blocks the marker's layer along the
whole edge, gives the net one guide on every layer over its old guides and the
edge, routes it, and lifts the strip. On the ECO database of commit 8ec52ed
the net went back over the lane's north end, and the router's checker then
found 0 markers over the whole die. In the build of commit 1e19668 the
functional ECO took the same path in one round:

.. code-block:: text

   route markers: round 1, 1 markers
   route markers: M6 blocked along u_lane1's edge, 235.178 0.000 235.417 106.110
   route markers: pt_in[251] guided over 234.178 0.000 242.820 107.110
   route markers: pt_in[251] routed again
   route markers: 0 left

.. list-table:: Top of commit 1e19668 (flow reports, ps)
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Router markers
   * - Final
     - -14.9
     - +10.9
     - +2.9
     - 0
   * - Functional ECO
     - +9.2
     - +18.4
     - +6.9
     - 0
   * - Shift ECO, functional check
     - +3.3
     - +18.4
     - +6.9
     - 0

The shift ECO mended 32 register inputs and left shift-mode hold at +10.5 ps
at SS, as in run C1. The shift hold stage's new check of ``scan_enable`` read
+86.5 and +41.9 ps (lane) and +155.4 and +49.9 ps (top) at SS and FF, and left
each database byte for byte as before.

The top's pins moved
--------------------

``make handoff-views`` on the build of commit 1e19668 wrote a top abstract in
which 736 of the 842 signal pins stood elsewhere than in release 1.1's. Every
pin was still on its edge and in its group's span, but the order along each
edge differed (``adc_data[0]`` from y 202.620 to 117.564 um, for one). The
floor plan's pin placer reads the netlist, and the spare cells and revision
cells had changed it. A new revision must keep its pins, so the floor plan now
places each pin at release 1.1's position from a table generated from release
1.1's abstract. On the floor plan stage of the same build all 842 pins came out
at the table's positions, on the table's layers.

The first version of the table gave each pin's centre and size to the pin
command, which rounds an odd centre to the grid. A build of the whole top with
it (commit cd49723) placed every pin in release 1.1's order, but 539 shapes
came out 1 nm long, and the floor plan check of the placed top failed:

.. code-block:: text

   FAIL pins_inside_die              346 pins reach outside the die {ahb_haddr[0]} {ahb_haddr[11]} ...

The table now gives each shape's corners as the abstract has them, and the
floor plan draws the shapes directly, fixed. Run again on the same netlist,
the floor plan stage put all 842 shapes exactly on release 1.1's, and
``pins_inside_die`` passed. That build of commit cd49723 also showed what the
pins do to timing: +11.6 ps of functional setup at SS and +7.9 ps of hold at
FF after the ECOs, with no shift-mode mending needed, against +3.3 and +6.9 ps
with the placer's pins.

No sign-off ran on these builds. The release run builds with the corrected
table.
