Arrangement of the table SRAMs
==============================

The plan first turns the four table SRAMs into two rows facing a lookup
channel, R270 below and R90 above, and keeps upright columns as the fallback
if the router cannot reach the turned pins. Both were placed from the RTL of
1e3f953 at depth 16, and the placed design was given the router's pin access
check and a global route (``make slice-route-check``).

Rows
----

The first trial left every macro pin without an access point, the buffer's
too, because the pins were off the M4 tracks. The floorplan now moves each
macro to the next track so that its pins lie on M4 tracks and, on a turned
macro, under M5 tracks. The buffer was then reached, and the turned macros
still were not. 138 of the 139 signal pins of each of the four turned SRAMs had no
access point, and the check stopped the run:

.. code-block:: text

   #access points         = 42666
   #stdCellPinNoAp        = 552

The SRAM abstract covers the whole macro with obstructions on M1 to M4, pin
squares included, and each pin is a 24 nm M4 square on the macro edge. Upright,
an M4 wire enters the pin along the track from outside the edge. Turned, the
edge is horizontal, an M4 wire would have to run against its direction inside
the obstruction, and a V4 from M5 needs M4 enclosure beyond the pin, also
inside the obstruction. No placement of a turned macro gives access, so the
rows were dropped.

Columns
-------

Two upright columns of two stand west of the keep-out, MY on the west and R0
on the east, with their pins facing across a 10 um lookup channel, and their
pins on M4 tracks. Every pin then has an access point. Global routing on M2 to
M6 at a 25% capacity reduction ends with 7 tracks over the reduced capacity on
7 gcell edges, all of which still have free tracks:

.. code-block:: text

   #stdCellPinNoAp        = 0
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              340283        149537           43.94%             1 /  0 /  3
   Total          1814026        597444           32.93%             3 /  0 /  7

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Pins without access
     - Global route
     - Core slack
     - Media slack
   * - Rows, R270 and R90
     - 552
     - not reached
     - +68.9 ps
     - +184.3 ps
   * - Columns, MY and R0
     - 0
     - 7 tracks over the reduced capacity
     - +51.3 ps
     - +203.3 ps

Slacks are placed timing at SS with ideal clocks. The columns reach y = 98 um,
which lies beside the keep-out rather than below it, so they fit at every
outline that the depth range gives (128 um at depth 10). The cells that the
plan put at the centre now stand around the columns: the order unit mostly
east of them under the keep-out, ``start_gap`` in the south-west beside
``cfg_slice``. Detailed routing has not been run on either arrangement.
