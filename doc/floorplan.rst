Floorplan and clocking
======================

The slice is a near-square hard block with the spine edge at the south and the
media edge at the north. The top places eight slices in two rows of four that
face a horizontal spine, the north row upright (R0) and the south row mirrored
(MX), so that each slice has its spine edge on the spine and its media edge on
the die edge. Coordinates below are in um from the lower-left corner of the
slice core.

Slice outline
-------------

Utilization is the standard-cell area of the scan netlist at the floorplan over
the core area less the macros and the keep-out. It starts at 51% for ``base``
and may reach 56% for ``final``. The keep-out is 8% of the outline.

.. list-table:: Macro area
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,809
   * - ``fakeram_256x128``
     - 1
     - 16.72 x 84.0
     - 1,404
   * - Total
     -
     -
     - 4,213

With a cell area ``C`` and macro area ``M``, an outline ``A`` at utilization
``u`` satisfies ``C = u (0.92 A - M)``. The plan's estimate of the cell area is
about 3,500 um2, which gives:

.. list-table:: Slice outline from the estimated cell area
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area ``C`` (plan's estimate, no synthesis run yet)
     - 3,500 um2
   * - Outline ``A = (C / 0.51 + M) / 0.92``
     - 12,039 um2
   * - Side, rounded up
     - 110 um
   * - Keep-out, 8% of 12,100 um2
     - 31 x 31 um
   * - Area left for cells (12,100 - 4,213 - 961)
     - 6,926 um2
   * - Utilization of ``base`` at 3,500 um2
     - 50.5%
   * - Utilization of ``final`` at 8% more logic (3,780 um2)
     - 54.6%
   * - Largest ``final`` cell area within 56%
     - 3,878 um2, 10.8% above ``base``

The outline is fixed from the first synthesis of the scan netlist at the chosen
``PENDING_DEPTH``. Until then the figures in this table rest on the plan's
estimate. Once fixed, the outline does not change for ``final``.

Keep-out
--------

The per-slice process and thermal monitor of the chip sits in a square of
31 um in the north-east corner, from x = 79 to 110 and y = 79 to 110. It is a
hard placement blockage with routing blockages on M1 to M4, so that no cell and
no wire below M5 lies in it. The supply straps on M5 and M6 cross it.

Macro placement
---------------

The five SRAMs take 35% of the slice, so they are placed by script and fixed
before any standard cell is placed. The keep-out is treated as a fixed obstacle
that the macros are arranged around, and the space that the macros need for
their pin channels is set from their pin edges rather than from their area.
This follows "Solving hard instances of floorplacement", section Scaling
floorplacement up, on placing modules that are large relative to their region
first, on handling fixed obstacles, and on allocating white space by block
perimeter.

The SRAM macros have their pins on M4 along the west edge (x = 0 in the
macro).

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - ``sram_256x128`` (read-modify-write buffer)
     - West edge, against the north edge, from y = 26 to 110
     - MY
     - East
   * - Two ``sram_256x64``, lower row
     - South half, above the spine strip (y = 12 to 28.7), east of the buffer
     - R270
     - North
   * - Two ``sram_256x64``, upper row
     - Above the lower row, across the lookup channel
     - R90
     - South

The table SRAMs cannot stand upright in the south-east half. Two of them in a
column are 84 um tall, while only 79 um lie below the keep-out, and 67 um above
the spine strip. Turned by 90 degrees each is 42.0 um wide and 16.72 um tall,
so two rows of two fit in the south half. The lower row is turned R270 and the
upper row R90, so that all four face the lookup channel between the rows, where
the lookup register, tag compare and way select are placed. The turned macros
carry their signal pins on a horizontal edge, so they are reached through V4
from M5.

The rows span 84 um of the 93 um east of the buffer. With the 12 um strip and
33.4 um of macro height, a channel of up to 9.5 um keeps the upper row inside
the south half (below y = 55).

Turning the macros also turns their M4 supply stripes, which then run north to
south, parallel to the M5 straps. The macro grid must therefore place its M5
straps over those stripes for V4 to connect them.

If a placement trial shows pin-access faults on the turned macros, the fallback
is two upright columns of two, west of x = 79 and east of the buffer, with
their pins facing each other across a channel.

Standard-cell regions
---------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Units
   * - Strip of about 12 um along the south edge
     - ``req_in``, ``cpl_out`` and the spine port registers
   * - Lookup channel between the table rows
     - ``table_cache`` lookup stage, ``table_fill``
   * - Centre, between the table rows and the keep-out
     - ``order_unit``, ``start_gap``, ``cfg_slice``
   * - Between the buffer and the north edge pins
     - ``rmw_engine`` encoder and decoder, ``media_if`` and its FIFOs

The area next to ``start_gap`` is kept at lower density, so that the ``final``
randomizer can be placed there into free sites. The 128-bit merge path, the
encoder and the media pins meet near the keep-out, which makes that corner the
most crowded part of the slice.

Slice pins
----------

Pins are placed by one committed script, shared by both revisions, so that the
pin positions of ``base`` and ``final`` are identical.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
   * - South (spine)
     - ``req_*``, ``cpl_*``, ``core_clk``, ``core_rst_n``, ``scan_en``,
       ``test_mode``, core scan chain
     - Whole edge
   * - North (media)
     - ``media_*``, ``media_clk``, ``media_rst_n``, media scan chain
     - From the buffer (x = 17) to x = 74, 5 um short of the keep-out

The spine edge carries about 470 pins over 110 um and the media edge about 300
over 57 um, so both fit on the vertical layers (M3 and M5) with room to spare.

Top outline
-----------

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - Width
     - four slices and three channels, 4 x 110 + 3 x 10
     - 470 um
   * - Height
     - media strip, slice, spine, slice, media strip, 5 + 110 + 30 + 110 + 5
     - 260 um

The channels between neighbouring slices are 10 um (the limit is 12). The
media strip of 5 um between each slice's media edge and the die edge holds the
top's media port buffers.

The spine height is set by its horizontal wiring, since the slices block M1 to
M6 and M7 runs north to south. Using 60% of the M4 and M6 tracks (20.8 and 15.6
per um) gives 22 wires per um, and the top's own cells fit under that wiring.
At the west end the spine carries the request bus (310 bits) and four control
signals per slice (32). Each completion lane is an OR of eight 148-bit slice
buses, and where that OR is built decides the rest.

.. list-table:: Spine height
   :header-rows: 1

   * - Completion lanes
     - Wires at the busiest section
     - Spine height
   * - ORed along the spine, one 148-bit bus per lane passing each column
     - 342 + 2 x 148 = 638
     - about 30 um
   * - Each column's bus carried to the lane registers at the west end
     - 342 + 2 x 3 x 148 = 1,230
     - about 56 um

The outline above takes the first case. The spine height is an estimate until
the first global route of the top, and the second case would add 26 um to the
height of the top.

The host pins are on the west edge at the spine. ``host_rx``, ``cfg_top`` and
``host_tx`` sit at the west end of the spine, and the ``req_bcast`` and
``cpl_collect`` registers along it.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Tree
   * - ``core_clk``
     - slice
     - One tree from the spine-edge pin. The clock pins of the five SRAMs are
       sinks of the register tree, not of a separate branch, so that the
       SRAM timing is balanced with the flops that launch and capture it.
   * - ``core_clk``
     - top
     - One tree from the west-edge pin along the spine. Each slice's
       ``core_clk`` pin is a sink that carries the slice's own insertion delay,
       so the top's spine registers are balanced against the slices' port
       registers.
   * - ``mediaN_clk``
     - top and slice
     - The top has no register on a media clock. Each ``mediaN_clk`` runs from
       its die-edge pin across the media strip to its slice's ``media_clk``
       pin, and the slice builds its own tree from there.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
   * - Slice
     - M1 rails along the cell rows, straps on M5 (vertical) and M6
       (horizontal), M5 straps over the SRAMs' M4 stripes, supply pins on M6
   * - Top
     - M7 straps joining the slices' M6 supply pins to a mesh on M8 and M9

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top carries the current of all eight slices through its
M7 to M9 grid, so it takes the larger share.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - Slice
     - 1.0%
     - 6.3 mV
   * - Top
     - 2.0%
     - 12.6 mV
   * - Together
     - 3.0%
     - 18.9 mV

The SRAMs are counted at 4 mW per ``fakeram_256x64`` and 6 mW per
``fakeram_256x128``. That is 22 mW per slice (35 mA at 0.63 V) and 176 mW
(279 mA) for the eight slices. The standard-cell power comes from the activity
of the testbench workload and has not yet been run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run
     - Result
   * - Slice cell area
     - about 3,500 um2
     - first synthesis of the scan netlist
     - not yet run
   * - Slice utilization, ``base``
     - 51%
     - slice floorplan
     - not yet run
   * - Slice utilization, ``final``
     - at most 56%
     - ``final`` ECO placement
     - not yet run
   * - Slice IR drop
     - at most 1.0%
     - slice sign-off
     - not yet run
   * - Top IR drop
     - at most 2.0%
     - top sign-off
     - not yet run
   * - Spine height
     - about 30 um
     - first global route of the top
     - not yet run
