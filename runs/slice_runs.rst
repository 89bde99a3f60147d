Runs of the slice
=================

Runs up to detailed placement are at SS on estimated wires with ideal clocks.
There, WNS and TNS are of setup, hold is the worst hold slack before any hold
repair, and the area is the placed cell area without macros and taps. Routed
runs give the sign-off figures on extracted wires with the clock tree: WNS and
TNS at SS in ``func``, hold over every mode and corner after repair, the
router's violations of the finished layout, and the area without macros, taps
and fillers. Overflow is that of global routing over the reduced capacity.

.. list-table::
   :header-rows: 1

   * - RTL, depth
     - Arrangement
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 1e3f953, 16
     - rows
     - pin access check, failed
     - +68.9 ps
     - 0
     - not read
     - not reached
     - not reached
     - not read
   * - 1e3f953, 16
     - columns
     - global route
     - +51.3 ps
     - 0
     - not read
     - 7 tracks
     - not reached
     - not read
   * - a6a41f2, 16
     - columns
     - global route
     - +33.7 ps
     - 0
     - +10.2 ps
     - 0
     - not reached
     - 6,435 um2
   * - a6a41f2, 10
     - columns
     - global route
     - +60.9 ps
     - 0
     - +15.5 ps
     - 26 tracks
     - not reached
     - 5,754 um2
   * - a6a41f2, 16, buffer within one M4 pitch of the north edge
     - columns
     - global route
     - +64.7 ps
     - 0
     - +13.1 ps
     - 0
     - not reached
     - 6,409 um2
   * - a6a41f2, 10, buffer within one M4 pitch of the north edge
     - columns
     - detailed placement
     - +28.1 ps
     - 0
     - +9.1 ps
     - not run
     - not reached
     - 5,748 um2
   * - f419e69, 16
     - columns
     - global route
     - +52.2 ps
     - 0
     - +12.3 ps
     - 0
     - not reached
     - 6,402 um2
   * - dd31ff9, 10
     - columns
     - sign-off, VSS drop 3.03%
     - +31.1 ps
     - 0
     - +1.9 ps
     - 79 tracks
     - 0
     - 6,499 um2
   * - dd31ff9, 10, no rows on the edges
     - columns
     - sign-off, record only
     - +22.5 ps
     - 0
     - +4.1 ps
     - 1 track
     - 0
     - 6,465 um2
   * - f58a33f, 10, port budgets from the routed top
     - columns
     - sign-off of slack and constraints only
     - +21.4 ps
     - 0
     - +0.9 ps
     - 40 tracks
     - 0
     - 6,458 um2
