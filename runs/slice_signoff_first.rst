First sign-off of the routed slice
==================================

The RTL of dd31ff9 at depth 10 was taken from its placement through the clock
tree, global and detailed route, fillers and the GDS (``make slice-gds``), and
the whole sign-off was run on the result (``make slice-signoff``, 8 jobs,
23 minutes). Timing, clocks, electrical limits, equivalence with the
synthesized netlist and with the RTL, crossings, routing, LVS and DRC passed.
Three checks failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1092 s
           fail drop/VSS: 3.0281 % (at most 1), 21.2 mV at hold4949 (126.009, 0)
   FAIL  mutants      0 of 2 items passed, 1303 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for media_slice: run once with --record, and commit it

Static drop on VSS
------------------

VDD dropped 0.48% at most, while VSS reached 3.03% in the south-east corner.
The voltages along the rail on the south edge of the die rise from under 1 mV
near x = 60 um to 21.2 mV at the east end, and the next VSS rail up, at
y = 0.54 um, stays under 1.3 mV everywhere:

.. list-table:: Worst VSS voltage along the rails, by 10 um of x
   :header-rows: 1

   * - Rail
     - x = 0
     - 30
     - 50
     - 60
     - 90
     - 120
   * - y = 0
     - 3.0 mV
     - 8.7 mV
     - 1.5 mV
     - 0.9 mV
     - 11.8 mV
     - 21.2 mV
   * - y = 0.54 um
     - 0.0 mV
     - 0.3 mV
     - 0.7 mV
     - 0.8 mV
     - 1.3 mV
     - 0.8 mV

The rail on the die's edge is half outside it, and the M5 straps end there
beside the spine pins, which stand on M5 between the straps. The power grid
placed the via stack from that rail to the straps at only four of the 24 VSS
straps (x = 65.1, 70.5, 75.9 and 86.7 um), without a warning, so the bottom
row drew its current along up to 60 um of bare M1 and M2 rail. The rail along
the north edge is in the same position under the media pins.

The floorplan now leaves out the rows along the south and north edges, so no
cell is fed from an edge rail. This costs two rows (69 um2 of the
10,900 um2 left for cells), and the starting utilization stays at 51.0%
because it is counted over the whole outline.

Mutants and the record
----------------------

The mutants failed in the bench, not in the layout. The seven survivors of the
draw over all modules lay in the order unit, start-gap, the table fill, the
completion output and the SRAM wrappers, and the seven of the control draw in
the configuration registers, the free-entry pick, the order unit and the table
cache. The next run was made with a bench that had changed in the meantime,
and caught 29 of 30 and 19 of 20. No change of the flow bears on this check.

The record check needs a row of recorded figures for the slice, which no run
has written yet. It stays in the pending list until the layout is taken as
the base.

Second run
----------

The second run, on the layout without the edge rows, passed every check but
the record (22 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - VSS drop
     - 3.03% (21.2 mV)
     - 0.43% (3.01 mV)
   * - VDD drop
     - 0.48% (3.38 mV)
     - 0.49% (3.43 mV)
   * - Worst setup slack, ``func``, SS
     - +31.1 ps
     - +22.5 ps
   * - Worst hold slack, FF
     - +1.9 ps
     - +4.1 ps
   * - Cell area placed
     - 6,499 um2
     - 6,465 um2
   * - Core area
     - 16,365 um2
     - 16,296 um2
   * - Router violations
     - 0
     - 0
   * - Mutants caught, all and control
     - 23 of 30, 13 of 20
     - 29 of 30, 19 of 20

Both drops are estimates, because the SRAMs are counted by their Liberty power
and the fixed 4 and 6 mW of the specification. DRC ran on 36 of the die's 169
windows, as the sign-off command does for a die of this size, so the other
windows were not checked.
