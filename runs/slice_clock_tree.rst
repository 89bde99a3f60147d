Clock tree of the slice
=======================

The clock tree was first built on the detailed placement of dd31ff9 at
depth 10 (``make slice-cts``), with both clocks at the slow and the fast
corner, clock wires estimated on M5, a skew bound of 30 ps and a slew aim of
50 ps at the registers. The floorplan wants the clock pins of the five SRAMs
on the register tree, so that the SRAMs are timed against the flops that
launch and capture their data. The tree builder would give them a branch of
their own, so their clock pins are taken off the clock net while the tree is
built and joined to it afterwards.

SRAMs on the register tree
--------------------------

The first try joined each SRAM to the leaf net whose buffer stood nearest to
its pin. One SRAM landed on a leaf behind a clock gate, because the search
followed the gate's clock input up to the port. The search now goes up
through tree buffers alone.

The second try joined each SRAM to the nearest ungated leaf. Each SRAM clock
pin loads 25 fF, against about 0.5 fF for a flop, and the leaf buffers stand
up to a few tens of um from the pins, so the read-modify-write buffer was
clocked about 100 ps after the registers. Each SRAM now gets a leaf buffer of
its own beside its clock pin, of the size of the nearest register leaf and
fed from the net that feeds that leaf.

.. list-table:: Clock arrival at SS on estimated wires, early to late
   :header-rows: 1

   * - Pin
     - On the nearest leaf
     - On a leaf buffer of its own
   * - Registers of ``core_clk``, by the tree builder
     - 228.5 to 248.9 ps
     - 228.5 to 248.9 ps
   * - Read-modify-write buffer
     - 316.0 to 363.4 ps
     - 271.0 to 312.3 ps
   * - Table SRAMs
     - 240.0 to 278.6 ps (way 0)
     - 235.3 to 293.1 ps

Routed tree
-----------

On the routed slice without the edge rows, the tree builder reports for
``core_clk`` a latency of 216.5 to 232.1 ps with 15.6 ps of skew, and for
``media_clk`` 150.5 to 161.2 ps with 10.7 ps, with the slew at the registers
at 50 ps. Sign-off, on extracted wires, reads the following:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival, SS / TT / FF
     - Skew at port registers, SS
     - Limit
   * - ``core_clk``
     - 205.7 / 155.3 / 127.5 ps
     - 9.2 ps
     - 47.1 ps
   * - ``media_clk``
     - 143.3 / 106.2 / 86.6 ps
     - 6.2 ps
     - 62.5 ps

The worst clock slew at a register is 40.9 ps at TT, against 60 ps, and the
largest skew between registers joined by a path is 20.0 ps.

Hold repair added 6,192 buffers after the tree and 873 more on the global
routes. Of the 7,065 in the routed netlist, 5,490 drive a scan input
directly. The scan chains are stitched by location, flop to flop, with no
logic between a QN and the next SI, so every skew between neighbours in a
chain is a hold repair. Another 327 drive a register's data input, and the
rest drive further hold buffers or logic.

Not checked: a tree built with the SRAMs as ordinary sinks, and skew given
on purpose.
