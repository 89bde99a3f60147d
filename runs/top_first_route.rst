First routing of the top
========================

These runs take the top from its detailed placement to a routed database and
GDS, against the routed views that the slice flow last wrote. The committed
run took every stage on 8 threads. The stages after detailed placement
are the top's scan chain, the clock tree with repair at SS and FF, global
route with repair, detailed route, and fillers. ``make top-gds`` then merges
the slice's GDS, and ``make top-route`` writes the report.

.. list-table:: Stage run times, committed run
   :header-rows: 1

   * - Stages
     - Wall time
   * - Synthesis to detailed placement (``make top-place``)
     - 46 s
   * - Power grid and pins to clock tree (``make top-cts``)
     - 41 s
   * - Global route with repair
     - 28 s
   * - Detailed route
     - 60 s
   * - Fillers, final database, GDS and report
     - 32 s

Scan chain
----------

The top's 4,144 scan flops form chain 16 on ``core_clk``, stitched by
location: east along the northern half of the spine in stripes of 20 um and
back west along the southern half, so that the chain starts and ends at the
west edge. The chain's last flop drives the port buffer that held the RTL's
tie. ``scan_in[16]`` and ``test_mode`` had no port buffer, the first because
it had no load before stitching and the second because case analysis holds it
in both modes, so each gets one.

Clock tree
----------

``core_clk`` is one tree from the west pin. Each slice's ``core_clk`` pin is
a sink that carries the slice's insertion delay from its Liberty (about 228 ps
at SS and 150 ps at FF), so the tree puts the slice pins early and the top's
registers late. Each media clock gets one buffer in front of its slice pin.

.. list-table:: Clock latency after the tree, placement estimates
   :header-rows: 1

   * - Clock
     - Corner
     - Slice pin
     - Top's registers, latest
   * - ``core_clk``
     - SS
     - 334 ps
     - 646 ps
   * - ``core_clk``
     - FF
     - 217 ps
     - 411 ps
   * - ``media0_clk`` to ``media7_clk``
     - SS
     - 33 ps
     - no register

Sign-off counts the skew among the top's own registers only. It passed its
``clocks`` check on the routed layout (section "Sign-off" below and the run
record "First sign-off of the top").

Hold at the media inputs
------------------------

The first tree stage left 3,800 hold misses, 1,144 of them at the slices'
``media_in_data`` pins, the worst -104.6 ps at SS and -72.3 ps at FF. A media
input's delays count from the clock at the die pin, because the top has no
register on a media clock, while the slice's view asks for its hold behind
the slice's own insertion delay (89.6 ps of library hold time at SS). The
repair stopped at its default share of new cells, 4,055 buffers. The hold
repair now may use the delay cells ``HB1xp67`` to ``HB4xp67`` and add up to
60% new cells. It then met hold with 6,058 buffers at the tree and 3,175 more
at global route, most of them in the media strips.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold slack after the tree
     - Hold buffers
   * - plain buffers, default share
     - -104.6 ps
     - 4,055
   * - delay cells, 60% share
     - +6.8 ps
     - 6,058

Router violations
-----------------

The detailed router ended with 695 violations and stopped after five rounds
on a layout it could not close. Every marker lay at a pin edge, in three
groups: the die's west edge at the host pins, the die's north and south edges
at the media pins, and the slices' spine and media edges at the slice pins.
At the die edges the pins stood where M5, M6 and M7 supply straps run out to
the edge, which leaves no room to reach them. Pins are now placed after the
power grid, and every range of a die edge where a strap on a pin layer meets
it is excluded with 0.3 um to spare (420 ranges). That removed every marker
at the die edges.

The markers that remain are all at the slice pins. The slice's pins are M5
stubs 0.024 um wide and 0.084 um deep at its edge, and its abstract covers the
whole pin band with an M5 obstruction, with more obstruction just inside the
pins. The router reaches most pins by a via, whose M5 enclosure runs past the
stub into the obstruction, or with an M4 or M6 jog beside the edge. Two
trials did not help: vias held inside the pins on M4 and M5 (419 markers, 163
vias still outside their pins), and M4 and M6 blockages 0.2 um either side of
each slice edge (1,020 markers, since the router then shorted into the
blockages). Both were dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Die edges
     - Slice spine edges
     - Slice media edges
   * - pins placed before the grid
     - 695 (682 listed in its report)
     - 258
     - 269
     - 155
   * - pins clear of strap ends (committed)
     - 422 (427 in the final check)
     - 0
     - 271
     - 151
   * - vias kept inside M4 and M5 pins
     - 419
     - 0
     - 266
     - 153
   * - bands along the slice edges
     - 1,020
     - 0
     - 652
     - 368

A clean route needs the slice's pins to be reachable: pins that reach further
into the slice, or an abstract whose obstruction leaves room around each pin.
Both are in the slice's views.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed run
   * - Cells, without taps and fillers
     - 33,070
   * - Cell area
     - 3,942 um2
   * - SLVT share
     - 6.0%
   * - Setup and hold at global route, both corners, estimated wires
     - +0.3 ps and +7.8 ps
   * - Global route overflow
     - 0.3% of the die above 100%
   * - Router violations
     - 422 after detailed route, 427 in the final check

The cells grew from 18,151 at placement to 33,070: about 9,200 hold buffers
and 5,135 buffers that the repair at global route put on nets into or over
the slices. The report's own slacks after routing rest on placement
estimates, because extraction refuses a layout with shorts. Sign-off extracts
the layout itself.

Not checked
-----------

The flat timing across both levels and the scan shift simulation of the top's
chains were not run on this layout. Hold in shift mode was not repaired in
the flow, which runs the functional constraints alone. Sign-off times it.
