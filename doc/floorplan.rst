Floorplan and clocking
======================

The slice is a near-square hard block with the spine edge at the south and the
media edge at the north. The top places eight slices in two rows of four that
face a horizontal spine, the north row upright (R0) and the south row mirrored
(MX), so that each slice has its spine edge on the spine and its media edge on
the die edge. Coordinates below are in um from the lower-left corner of the
block, whose core fills the whole outline.

Slice outline
-------------

Utilization is the standard-cell area of the scan netlist at the floorplan over
the core area less the macros and the keep-out. Each flop of the synthesized
netlist is counted at the area of the scan flop that replaces it. Utilization
starts at 51% for ``base`` and may reach 56% for ``final``. The keep-out is 8%
of the outline.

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

With a cell area ``C`` and macro area ``M``, a square outline of side ``s`` at
utilization ``u`` satisfies ``C = u (0.92 s^2 - M)``, so
``s = sqrt((C / u + M) / 0.92)``. The floorplan script computes the outline
this way from the netlist it reads and snaps it to the site and row grid.

.. list-table:: Slice outline
   :header-rows: 1

   * - Quantity
     - Plan's estimate
     - First floorplan, ``PENDING_DEPTH`` 16
   * - Cells after synthesis
     - 26,000 (placed)
     - 34,246
   * - Scan netlist cell area ``C``
     - 3,500 um2
     - 6,700 um2 (11,583 flops)
   * - Outline
     - 110 x 110 um
     - 137.3 x 137.4 um
   * - Keep-out
     - 31 x 31 um at (79, 79)
     - 38.9 x 38.9 um at (98.4, 98.6)
   * - Area left for cells
     - 6,926 um2
     - 13,147 um2
   * - Utilization of ``base``
     - 50.5%
     - 51.0%
   * - Utilization of ``final`` at 8% more logic
     - 54.6%
     - 55.0%
   * - Largest ``final`` cell area within 56%
     - 3,878 um2 (10.8% above ``base``)
     - 7,362 um2 (9.9% above ``base``)

The first floorplan is the slice flow run to its floorplan stage
(``make slice-floorplan``) on the slice RTL as first committed. Its cell count
is 32% above the plan's 26,000 before placement adds any buffer.
``PENDING_DEPTH`` is chosen as the depth whose placed cell count lies nearest
26,000, and the outline is frozen from the floorplan at that depth. The
``final`` revision keeps that outline.

Keep-out
--------

The per-slice process and thermal monitor of the chip sits in a square at the
north-east corner, with a side of 28.3% of the slice side. It is a hard
placement blockage with routing blockages on M1 to M4, so that no cell and no
wire below M5 lies in it. The rows that reach into it are cut at its west edge,
including the row below it, whose upper rail would otherwise lie half inside.
The supply straps on M5 and M6 cross it.

Macro placement
---------------

The five SRAMs take about a third of the slice, so they are placed by script
and fixed before any standard cell is placed. The keep-out is treated as a
fixed obstacle that the macros are arranged around, and the space that the
macros need for their pin channels is set from their pin edges and the cells
that use them rather than from their area. This follows "Solving hard instances
of floorplacement", section Scaling floorplacement up, on placing modules that
are large relative to their region first, on handling fixed obstacles, and on
allocating white space by block perimeter.

The SRAM macros have their signal pins on M4 along their west edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - ``sram_256x128`` (read-modify-write buffer)
     - West edge, top against the north edge
     - MY
     - East
   * - Two ``sram_256x64``, lower row
     - On the spine strip (y = 12), abutting, flush with the east edge
     - R270
     - North
   * - Two ``sram_256x64``, upper row
     - Above the lower row, across the lookup channel
     - R90
     - South

The table SRAMs stand in the south half. Two of them upright in a column are
84 um tall, and they need 84 um plus a 2 um halo between the 12 um spine strip
and the keep-out. The keep-out starts at 71.7% of the slice side, so a column
fits only in a slice of at least 137 um. At the plan's 110 um only 67 um are
free there, and at the first floorplan's 137.4 um a column would just fit. Turned by 90 degrees each SRAM is 42.0 um wide and 16.72 um tall,
so two rows of two fit at any outline that the depth range can give. The lower
row is turned R270 and the upper row R90, so that all four face the lookup
channel between the rows, where the lookup register, tag compare and way select
are placed. The turned macros carry their signal pins on a horizontal edge, so
they are reached through V4 from M5.

The lookup channel is sized from the cell area of ``table_cache`` at 45%
density over the 84 um length of the rows, with at least 6 um between the 2 um
halos. The first floorplan gives 68.9 um2 of lookup cells and a channel of
10.0 um, so the upper row ends near y = 56. The rows are flush with the east
edge, which leaves a corridor between them and the buffer's pins.

If a placement trial shows pin-access faults on the turned macros, the fallback
is two upright columns of two, west of the keep-out and east of the buffer, with
their pins facing each other across the lookup channel (MY on the west, R0 on
the east). That arrangement needs the 137 um outline derived above.

Standard-cell regions
---------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Units
   * - Strip of 12 um along the south edge
     - ``req_in``, ``cpl_out`` and the spine port registers
   * - Lookup channel between the table rows
     - ``table_cache`` lookup stage, ``table_fill``
   * - Centre, between the table rows and the keep-out
     - ``order_unit``, ``start_gap``, ``cfg_slice``
   * - Between the buffer and the north edge pins
     - ``rmw_engine`` encoder and decoder, ``media_if`` and its FIFOs

Global placement runs at a target density of 62%. The area next to
``start_gap`` is kept at lower density, so that the ``final`` randomizer can be
placed there into free sites. The 128-bit merge path, the encoder and the media
pins meet near the keep-out, which makes that corner the most crowded part of
the slice.

Slice pins
----------

Pins are placed by one committed script, shared by both revisions, so that the
pin positions of ``base`` and ``final`` are identical. Every pin is on M5, on
the tracks that the M5 supply straps leave free, and is spread evenly over its
span.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
     - Span
   * - South (spine)
     - ``cpl_data``, ``req_data``, completion control, ``req_credit``,
       ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, ``req_tag``, ``req_opcode``, ``req_addr``, ``req_valid``,
       ``req_last``
     - Whole edge, 1 um from each corner
   * - North (media)
     - ``media_in_data``, ``media_in_valid``, ``media_clk``, ``media_rst_n``,
       ``media_out_ready``, ``media_out_valid``, ``media_out_data``
     - From the buffer's east edge to 5 um short of the keep-out

The spine edge carries 470 pins and the media edge 293. The script stops if a
span has fewer than two free tracks for each pin.

Top outline
-----------

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - At 110 um slices
     - At the first floorplan
   * - Width
     - host column, four slices and three channels, 20 + 4 s + 3 x 10
     - 490 um
     - 599 um
   * - Height
     - media strip, slice, spine, slice, media strip, 5 + s + 30 + s + 5
     - 260 um
     - 315 um

The channels between neighbouring slices are 10 um (the limit is 12), and the
row pieces in them are too short for taps, so they are left to wiring. The
media strip of 5 um between each slice's media edge and the die edge holds the
top's media port buffers. The west end of the spine is widened into a column of
20 um for the host pins and the host registers behind them, so that the spine
itself carries only the buses. Slice origins lie on a 0.432 um grid, a multiple
of both the site width and the M5 pitch, so that every slice pin lies on a
routing track of the top. The slices are ``u_slice0`` to ``u_slice3`` in the
north row and ``u_slice4`` to ``u_slice7`` in the south row, west to east.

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

The top floorplan takes 30 um. That holds only if the first global route of
the top shows the lanes built along the spine, and the second case would add
26 um to the height of the top.

The host pins span 60 um of the west edge, centred on the spine. The data pins
of media channel N, ``mediaN_clk``, ``mediaN_rst_n`` and both scan chains of
the slice on that channel are placed on the die edge in front of the slice, so
that no chain crosses the die.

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
       sinks of the register tree, not of a separate branch, so that the SRAM
       timing is balanced with the flops that launch and capture it.
   * - ``core_clk``
     - top
     - One tree from the west-edge pin along the spine. Each slice's
       ``core_clk`` pin is a sink that carries the slice's insertion delay, so
       the top's spine registers are balanced against the slices' port
       registers.
   * - ``mediaN_clk``
     - top and slice
     - The top has no register on a media clock. Each ``mediaN_clk`` runs from
       its die-edge pin across the media strip to its slice's ``media_clk``
       pin, and the slice builds its tree from there.

Clock nets are routed on M4 to M6 in the slice. Signal nets use M2 to M6 in the
slice and M2 to M7 at the top.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Shapes
   * - Slice
     - M1, M2
     - Rails along the cell rows
   * - Slice
     - M5
     - Strap pairs, 0.12 um wide at a pitch of 5.4 um
   * - Slice
     - M6
     - Strap pairs, 0.288 um wide at a pitch of 5.4 um, which are also the
       supply pins
   * - Top
     - M1, M2, M5, M6
     - Rails and straps of the top's own rows, M6 at a pitch of 10.8 um to
       leave room for the spine
   * - Top
     - M7
     - Straps 0.544 um wide at a pitch of 10.8 um, landing on the slices' M6
       pins
   * - Top
     - M8, M9
     - Mesh of 1.6 um straps at a pitch of 21.6 um

The upright buffer has its M4 supply bars running east to west, under the M5
straps, and is joined to them through V4. Turning the table SRAMs turns their
bars north to south, parallel to the M5 straps, so the turned macros are joined
to the M6 straps instead, through M5.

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
of the testbench workload, which has not yet been run for power.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run
     - Result
   * - Slice starting utilization, ``base``
     - 51%
     - first floorplan, ``PENDING_DEPTH`` 16
     - 51.0%
   * - Slice outline
     - frozen at the chosen depth
     - floorplan at the chosen ``PENDING_DEPTH``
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
   * - Spine wiring
     - fits 30 um
     - first global route of the top
     - not yet run
