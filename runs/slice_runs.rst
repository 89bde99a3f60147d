Runs of the slice
=================

Every run is at SS on estimated wires with ideal clocks. WNS and TNS are of
setup, hold is the worst hold slack before any hold repair, and the area is
the placed cell area without macros and taps. No run reached detailed routing,
so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - RTL, depth
     - Arrangement
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Area
   * - 1e3f953, 16
     - rows
     - pin access check, failed
     - +68.9 ps
     - 0
     - not read
     - not reached
     - not read
   * - 1e3f953, 16
     - columns
     - global route
     - +51.3 ps
     - 0
     - not read
     - 7 tracks
     - not read
   * - a6a41f2, 16
     - columns
     - global route
     - +33.7 ps
     - 0
     - +10.2 ps
     - 0
     - 6,435 um2
   * - a6a41f2, 10
     - columns
     - global route
     - +60.9 ps
     - 0
     - +15.5 ps
     - 26 tracks
     - 5,754 um2
   * - a6a41f2, 16, buffer within one M4 pitch of the north edge
     - columns
     - global route
     - +64.7 ps
     - 0
     - +13.1 ps
     - 0
     - 6,409 um2
   * - a6a41f2, 10, buffer within one M4 pitch of the north edge
     - columns
     - detailed placement
     - +28.1 ps
     - 0
     - +9.1 ps
     - not run
     - 5,748 um2
   * - f419e69, 16
     - columns
     - global route
     - +52.2 ps
     - 0
     - +12.3 ps
     - 0
     - 6,402 um2
