Floorplan trials of the top on budget views
===========================================

Before the slice had a placed database, the top was placed against an
abstract of the planned 110 um slice with pins from a trial pin placement, and
a timing view made from the slice's port budgets alone (329 ps setup and
clock-to-output on the spine pins, 400 ps on the media pins). All figures here
rest on those views and are estimates. Each run went through synthesis,
floorplan, grid, global placement, repair and detailed placement, and a global
route was made afterwards to read the congestion map.

Scan chain ports
----------------

The first placement put every scan port on the west edge with the host pins.
The worst core path then ran from the east slices' core chains to their scan
outputs:

.. code-block:: text

   Startpoint: u_slice7 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_out[14] (output port clocked by core_clk)
   ...
   scan_out[6] (output)                  488.00  624.07 -136.07 (VIOLATED)

A slice output may leave 357 ps after the edge and the port must see it by
941 - 28 - 425 = 488 ps, which leaves 131 ps for up to 450 um of wire. The
buffered wire from the east slices took 279 ps, so no repair can close it. The slices' two
chains now leave by the media edge of their own slice, next to the media pins,
and only the top's own chain (bit 16) stays on the west edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst core slack
     - TNS
   * - Scan ports on the west edge
     - -150.4 ps
     - -1,155 ps
   * - Slice chains at their media edges
     - +44.6 ps
     - 0

West end and spine height
-------------------------

The congestion map put all overflow in the spine between x = 100 and 180 um,
where the two completion lanes take in the buses of the slices further east.
The lanes OR all eight 148-bit slice buses at their registers, which the
placer puts at the west end, so each column's buses run the spine to the west.
The trials below changed the room at the west end and the spine height. The
global route used a 0.25 reduction of M2 to M7.

.. list-table::
   :header-rows: 1

   * - West column
     - Spine
     - Host pin spacing
     - Overflow (tracks)
     - Die above 100%
     - Core slack
   * - none
     - 30 um
     - 1 track
     - 5,828
     - 1.2%
     - +44.8 ps
   * - 10 um
     - 30 um
     - 2 tracks
     - 4,499
     - 1.1%
     - +66.7 ps
   * - 20 um
     - 30 um
     - 2 tracks
     - 408
     - 0.2%
     - +44.6 ps
   * - none
     - 36 um
     - 1 track
     - 466
     - 0.1%
     - +59.7 ps
   * - 20 um
     - 36 um
     - 2 tracks
     - 60
     - 0.0%
     - +47.0 ps
   * - 20 um
     - 42 um
     - 2 tracks
     - 11
     - 0.0%
     - +42.9 ps

The 20 um column took the host registers beside their pins and left the spine
to the buses, and it was kept for the first runs on the placed slice. Those
runs are recorded in the first placement of the top, which replaced it with a
taller spine.
