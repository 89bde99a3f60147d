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
``s = sqrt((C / u + M) / 0.92)``. The floorplan script computed the outline
this way from the netlist it read, snapped to the site and row grid, until the
RTL freeze. Since then the settings hold the frozen outline, so that later RTL
changes and the ``final`` revision keep the outline and every pin. The RTL of
the second design review gives 26,208 synthesized cells and a starting
utilization of 50.95% in it.

.. list-table:: Slice outline
   :header-rows: 1

   * - Quantity
     - Plan's estimate
     - Placed, depth 16
     - Depth 10, as built
   * - Cells after synthesis
     - 26,000 (placed)
     - 30,021
     - 26,319
   * - Cells placed, taps and macros aside
     -
     - 32,115
     - 28,506
   * - Cell area
     - 3,500 um2
     - 6,409 um2 after placement
     - 5,522 um2 at the floorplan (10,322 flops)
   * - Outline
     - 110 x 110 um
     - 133.1 x 133.1 um
     - 127.872 x 127.980 um
   * - Keep-out, 28.3% of the side
     - 31.1 um at (78.9, 78.9)
     - 37.6 um at (95.5, 95.5)
     - 36.180 x 36.450 um at (91.692, 91.530)
   * - Starting utilization of ``base``
     - 51%
     - 51.1%
     - 51.0%

The depth 16 column and the cell counts are the first placement of the slice
(RTL a6a41f2, ``make slice-place``). The depth 10 column is ``make
slice-place`` on commit d4d7a36. ``PENDING_DEPTH`` has been 10 since commit
315749e. Each pending entry costs about 680 placed cells. Depth 10 lies nearest
26,000, at 10% above it, and 26,000 itself would need a depth of about 7,
outside the accepted range. The outline is frozen from
the floorplan at RTL freeze (``outline`` in ``flow/slice/settings.tcl``), and
the ``final`` revision keeps it.

With ``base`` at 51%, 8% more logic in ``final`` gives 55.1%, inside the limit
of 56% at any outline. The ``final`` cell area may grow by at most 9.8% over
``base`` before it reaches the limit.

The ``final`` ECO has no floorplan step, so its utilization is taken from the
synthesized netlist of the ``final`` RTL, counted as for ``base`` (every flop at
the area of its scan flop, and no buffer, clock tree or hold cell that the
layout adds). It is taken over the same 10,833 um2, the core less the macros and
the keep-out. The limit of 56% allows 6,066 um2, which is 547 um2 above the
5,519 um2 of ``base``. The randomizer was estimated at about 300 um2 with round
keys of 14 bits. Round keys of 28 bits would take about 420 um2, and keys
carried down the stages together with a split by shifting up to about 580 um2,
which is why neither is used. Synthesis of the patched RTL of 2c6c02c gives
5,930 um2, 411 um2 above ``base``, which is 54.74%.

Keep-out
--------

The per-slice process and thermal monitor of the chip sits in a square at the
north-east corner, with a side of 28.3% of the slice side. It is a hard
placement blockage with routing blockages on M1 to M4, so that no cell and no
wire below M5 lies in it. The rows that reach into it stop one site short of
its west edge, including the row below it, whose upper rail would otherwise lie
half inside. A rail that ended at the edge itself left its M2 end 18 nm from
the blockage's corner, which breaks the M2 end-of-line keep-out rule. The
supply straps on M5 and M6 cross it. In the slice as built the keep-out is
36.180 x 36.450 um at (91.692, 91.530).

Macro placement
---------------

The five SRAMs take about a quarter of the slice, so they are placed by script
and fixed before any standard cell is placed. The keep-out is treated as a
fixed obstacle that the macros are arranged around, and the lookup channel
between the table SRAMs is sized from the cells that use their pins rather
than from the macro area. This follows "Solving hard instances of
floorplacement", section Scaling floorplacement up, on placing modules that are
large relative to their region first, on handling fixed obstacles, and on
allocating white space by block perimeter.

The SRAM macros have their signal pins on M4 along their west edge. The
floorplan moves each macro to the next track so that its pins lie on M4
tracks.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - ``sram_256x128`` (read-modify-write buffer)
     - West edge at (0, 43.968), top 12 nm below the north edge
     - MY
     - East
   * - Two ``sram_256x64``, west column (ways 0 and 2)
     - x = 46.224, one above the other at y = 12.192 and 56.160, reaching
       y = 98.160
     - MY
     - East
   * - Two ``sram_256x64``, east column (ways 1 and 3)
     - x = 72.954 at the same heights, east side at 89.674, 2.02 um short of
       the keep-out's west edge
     - R0
     - West

The two columns face each other across the lookup channel, where the lookup
register, tag compare and way select are placed. The channel is sized from the
cell area of ``table_cache`` at 45% density over the 84 um length of the
columns, with at least 6 um between the 2 um halos. The lookup cells take
68.5 um2, so the least width applies and the channel is 10.0 um.

Two upright SRAMs in a column are 84 um tall. Below the keep-out they would
need 84 um plus a 2 um halo above the 12 um spine strip, which the keep-out
leaves only in a slice of at least 137 um (its south edge lies at 71.7% of
the side). The columns therefore stand west of the keep-out and reach up beside
it, which fits at every outline that the depth range gives.

SRAMs are placed only at R0, R180, MX or MY. A FinFET process prints the
fins and gates of a macro in one direction, so a macro turned by 90 degrees
cannot be built. The floorplan check fails any other orientation.

Two facing rows of turned SRAMs (R270 below and R90 above) were the first
arrangement tried. That arrangement is ruled out by the orientation rule. The
trial also showed that the turned macros leave their M4 pins under the
macro's own obstruction with no access point, so that 138 of the 139 signal
pins of each turned SRAM could not be reached (run record "Arrangement of the
table SRAMs").

Standard-cell regions
---------------------

Global placement runs at a target density of 62% and places the units from the
data flow. In the first placement they stand as follows.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
   * - Strip of 12 um along the south edge
     - ``req_in``, ``cpl_out`` and the spine port registers
   * - Lookup channel between the table columns
     - ``table_cache`` lookup stage
   * - East of the columns, under the keep-out
     - ``order_unit``
   * - South-west, between the buffer and the west column
     - ``start_gap`` and the region registers of ``cfg_slice``
   * - Along the north edge
     - ``media_if`` and its FIFOs, ``rmw_engine`` encoder and decoder

The ``final`` randomizer is placed by its ECO into the free sites of a box
south of the buffer and west of the west table column (x from 0 to 46 um, y
from 0 to 44 um), where ``start_gap`` and the region registers stand. Global
placement runs at one target density, so the ``base`` placement leaves no area
of lower density there, and the ECO has only the sites that ``base`` left free.
The ECO run fails if the box holds fewer free sites than 1.5 times the area of
the new cells. The free sites of the box have not yet been counted on the
frozen ``base`` database. The 128-bit merge path, the encoder and the media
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
       ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``req_tag``,
       ``req_opcode``, ``req_addr``, ``req_valid``, ``req_last``
     - Whole edge, 1 um from each corner
   * - North (media)
     - ``media_in_data``, ``media_in_valid``, ``media_clk``, ``media_rst_n``,
       ``scan_in``, ``scan_out``, ``media_out_ready``, ``media_out_valid``,
       ``media_out_data``
     - From the buffer's east edge to 5 um short of the keep-out

The spine edge carries 466 pins and the media edge 297. Both scan chains of the
slice leave by the media edge, because the top brings its chain ports to the
die edge in front of each slice. The script stops if a span has fewer than two
free tracks for each pin.

Top outline
-----------

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - At 110 um slices
     - As placed, 127.872 x 127.98 um slices
   * - Width
     - four slices and three channels, 4 s + 3 c
     - 470 um (c = 10)
     - 542.592 um (c = 10.368)
   * - Height
     - media strip, slice, spine, slice, media strip, 2 m + 2 s + h
     - 286 um (m = 5, h = 56)
     - 322.11 um (m = 5.13, h = 55.89)

The floorplan script asks for channels of 10 um, media strips of 5 um and a
spine of 56 um. Slice origins lie on a 0.432 um grid, a multiple of both the
site width and the M5 pitch, so that every slice pin lies on a routing track of
the top. Each origin is rounded up to that grid, which makes every channel
10.368 um, within the limit of 12 um. The strips and the spine are whole rows
of 0.27 um. The channels are too short for taps, so their row pieces are
dropped and the channels are left to wiring. The media strip between each
slice's media edge and the die edge holds the top's media port buffers. The
slices are ``u_slice0`` to ``u_slice3`` in the north row and ``u_slice4`` to
``u_slice7`` in the south row, west to east. The die figures are those of the
top's placement on the routed slice views (commit 4fd3197, ``make
top-place``, run record "First placement of the top", section Result).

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

The plan assumed the first case and a 30 um spine. The lanes OR the slice
buses at their registers, which stand at the west end, so each column's buses
run the spine to them and the second case applies. With the spine budget in
place, a 30 um spine beside 103.8 um slices overflowed the global route by
19,384 tracks, with 2.8% of the die above capacity. At 56 um the overflow fell
to 27 tracks over the reduced capacity, with no part of the die above 100%
(run records "First placement of the top", section Spine height, and
"Floorplan trials of the top on budget views"). On the routed slice views the 56 um spine ends with 69
tracks of overflow, again with no part of the die above 100%.

The host pins, with ``core_clk``, ``core_rst_n``, the test pins and the top's
own scan chain, span the spine height less 6 um on the west edge. The data
pins of media channel N, ``mediaN_clk``, ``mediaN_rst_n`` and both scan chains
of the slice on that channel are placed on the die edge in front of the slice,
so that no chain crosses the die.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Tree
   * - ``core_clk``
     - slice
     - One tree from the spine-edge pin, with a skew bound of 30 ps and a slew
       bound of 50 ps. Each SRAM gets a leaf buffer of its own beside its
       clock pin, fed from the net of the nearest register leaf buffer, so
       that its clock arrives with the registers that launch and capture its
       data rather than on a branch of its own.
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

Every SRAM stands upright, so its M4 supply bars run east to west, under the
M5 straps, and are joined to them through V4. The power grid script also holds
a macro grid for turned SRAMs, which joins their bars to the M6 straps through
M5, because turned bars run parallel to the M5 straps. The floorplan no longer
turns any SRAM.

No cell row stands along the south and north edges of the slice. The rails
there lie under the pins, which keep the supply vias away, so a row on either
edge draws its current along up to 60 um of bare rail. Such a row gave a drop
of 21 mV (3% of the supply) at the south-east corner in the IR-drop check of
the routed slice, before the rows were removed.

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
     - slice floorplan at depth 10, commit d4d7a36
     - 51.0%
   * - Slice outline
     - frozen at RTL freeze
     - slice floorplan at depth 10, commit d4d7a36
     - 127.872 x 127.980 um, not yet frozen
   * - Slice setup slack after placement, ``core_clk`` and ``media_clk``
     - met at SS with ideal clocks
     - ``make slice-place``, commit d4d7a36
     - +75.0 ps and +208.1 ps, SLVT 7.6% of cells
   * - Slice detailed route
     - no violation
     - ``make slice-route`` with the floorplan scripts of commit f40d152
     - 0 router violations, 0 in the router's check of the finished layout
   * - Slice utilization, ``final``
     - at most 56%
     - synthesis of the patched RTL, commit 2c6c02c, and
       ``make check-final-targets`` on the same netlist; the ECO places the
       new cells across the southern half of the slice, not in the box beside
       ``start_gap`` (run record "Revision final: the ECO on the routed base
       slice")
     - 54.74%
   * - Slice IR drop
     - at most 1.0%
     - slice sign-off, ``make signoff`` from a clean checkout of 2241117
     - 0.33% (VDD), 0.37% (VSS)
   * - Top IR drop
     - at most 2.0%
     - top sign-off, ``make signoff`` from a clean checkout of 2241117
     - 1.31% (VDD), 1.18% (VSS)
   * - Spine wiring at 56 um
     - no part of the die above capacity
     - top placement on the routed slice views, commit 4fd3197, global route
       after placement
     - 69 tracks over the reduced capacity, none of the die above 100%
   * - Channels between slices
     - at most 12 um
     - top floorplan, commit 4fd3197
     - 10.368 um
