Router markers in the top's spine
=================================

The routing check of the top's last sign-off run passed all six items with
no router violation, while its tile reports listed metal spacing and
end-of-line markers between top nets in the spine (run record "Sign-off of
both levels"). Those reports were not kept. The routed top of commit 219ad8e
(``6_1_final.def`` of ``make top-gds``) was checked again with the open
router's checker, ``drt::check_drc`` in OpenROAD 26Q2 run as ``openroad
-threads 4``. The check read the kit's technology LEF, the L, SL and R cell
LEFs, the slice abstract of the same build and the DEF, and checked the spine
between the slices' spine edges (x 0 to 542.592 um, y 133.11 to 189.0 um):

.. code-block:: tcl

   read_def 6_1_final.def
   drt::check_drc -box {0 133110 542592 189000} -output_file spine.rpt

Tiles of the checker
--------------------

The markers of a run lie on lines 3.99 um apart, which is 7 routing cells of
0.57 um. These lines follow the layout's cell grid and not the box: a box
moved by 2 um in x and y over a test area (x 130 to 175 um, y 150 to 185 um)
gave the same 102 markers. The tile edges were therefore moved through the
``GCELLGRID`` lines of copies of the DEF, which change no wire, via or cell.
The first run keeps the routed grid, the second moves its origin by half a
tile, and the third uses a cell of 0.54 um.

.. code-block:: text

   GCELLGRID X 0 DO 951 STEP 570 ;      routed grid
   GCELLGRID X 1995 DO 948 STEP 570 ;   origin moved by half a tile
   GCELLGRID X 0 DO 1004 STEP 540 ;     smaller cell

The Y lines were changed in the same way.

Markers
-------

.. list-table:: Spine of the top at 219ad8e, ``drt::check_drc -box`` as above
   :header-rows: 1

   * - Routing cell grid
     - Markers
     - EOL keep-out, EOL spacing, metal spacing, corner, min width
     - One net only
     - Also found by another grid
     - Wall time
   * - 0.57 um, routed
     - 217
     - 126, 21, 40, 26, 4
     - 179
     - 1
     - 16 min
   * - 0.57 um, half a tile off
     - 489
     - 324, 40, 86, 25, 14
     - 440
     - 0
     - 18 min
   * - 0.54 um
     - 113
     - 66, 18, 12, 4, 13
     - 109
     - 1
     - 22 min

The markers lie on M1 to M6. Each one lies within 0.15 um of a line of its
own run's grid at a multiple of 3.5 cells, and within 0.05 um for both runs
on the 0.57 um cell. No marker is found by all three grids. The one found
twice is a Min Width marker on M5 (``_00500_`` at 29.904, 141.623 um), which
the tile edges of both of those grids cross, and the grid that is half a
tile off does not mark it. Typical lines of the routed grid:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net5393
           bbox = (17.9280, 139.1450) - (17.9460, 139.1530) on Layer M3
   violation type: Lef58EolKeepOut
           srcs: net:_05720_ net:net21689
           bbox = (69.8270, 167.2560) - (69.8270, 167.2740) on Layer M2

The first marks a gap of 8 nm in the M3 of ``net5393``, where the DEF holds a
single M3 segment from y = 139.131 to 139.167 um with a via at each end. The
tile edge at x = 17.955 um runs 9 nm beside it. The second puts the patch of
``net21689`` inside the end-of-line keep-out of ``_05720_`` exactly at the
tile edge x = 69.825 um. The Min Width marker is a router patch of 24 by 17 nm
on M5 that overlaps a V4 landing of the same net, so the merged metal is
wide enough. In each case the checker cuts a shape at the tile edge and reads
the cut as a line end, a corner or a narrow piece. Most markers name a single
net because both sides of such a cut belong to one wire.

The classes and the technology LEF rules behind them are: ``Lef58EolKeepOut``
(``LEF58_EOLKEEPOUT``), ``Lef58SpacingEndOfLine`` (``LEF58_SPACING ...
ENDOFLINE``), ``Metal Spacing`` (``SPACING`` and the parallel-run
``SPACINGTABLE``, including spacing of a net to itself), ``Corner Spacing``
(``LEF58_CORNERSPACING CONVEXCORNER``) and ``Min Width`` (``WIDTH``).

As a control, an M4 segment of ``_02295_`` was added to copies of the DEF at
y = 164.592 um, x 149.9 to 150.3 um, 12 nm from the wire of ``_02217_`` and
about 1 um from the tile edges of both 0.57 um grids. Both grids marked it
with the same lines, so a real spacing fault away from a tile edge is found
whatever the tiling:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_02217_ net:_02295_
           bbox = (149.8880, 164.5680) - (150.3120, 164.5800) on Layer M4

Stock block
-----------

OpenROAD-flow-scripts' ``gcd`` on asap7 was built with ``make -f
$FLOW_HOME/Makefile DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk
NUM_CORES=4`` (3 min 49 s), and its router ended with no violation. The same
checker on its ``6_final.def`` (R cell LEF) gave 5 markers on the routed grid
and none with the grid moved by half a tile. They are of the same classes and
lie on that block's tile edge at 3.99 um: one ``Metal Spacing`` and three
``Lef58EolKeepOut`` markers on M3, all on ``net124`` alone at x = 3.96 to
3.978 um, and one ``Corner Spacing`` on M2 at y = 3.978 to 3.996 um.

Result
------

No fix is needed. None of the spine's markers is a real error. Each follows
the checker's tile edges when they move, while a fault that was put in on
purpose stays put. A stock block routed by the stock router shows the same
classes in the same way. The finishing step's own check of the whole layout,
which takes it as one window, found no violation. The router's listing of
the technology LEF's rules gives every end-of-line, keep-out, corner and
width-table rule of M1 to M7 as held, so no further rule file was read. No
ECO was tried, because no net holds a fault to mend.

Not checked
-----------

Only the spine was checked, not the slice edges, the media bands or the rest
of the die. The sign-off run's strips 12, 35 and 13 could not be matched to
places, because its reports are gone. The layout is that of 219ad8e, and
later commits that restitch the scan chains change it, so their layouts were
not checked here. The DRC deck was not run. Only OpenROAD's checker was used,
and its tiles were moved through the cell grid alone.

Sampled DRC with a second draw
------------------------------

Sign-off's ``drc`` check runs the deck on a sample of windows. On the layouts
of 2241117 it ran once more at each level with ``--seed 2``
(``signoff run CONFIG --only drc --seed 2``), on the same layouts as the
recorded run, whose DEFs have the same checksums.

.. list-table:: DRC on two draws of windows, layouts of 2241117
   :header-rows: 1

   * - Level, draw
     - Windows
     - Violations beyond the stock rules
     - Markers in rules that stock blocks break too
   * - Slice, recorded run
     - 36 of 169
     - 0
     - 20,140
   * - Slice, ``--seed 2``
     - 36 of 169
     - 0
     - 19,017
   * - Top, recorded run
     - 363 of 1,815
     - 0
     - 248,175
   * - Top, ``--seed 2``
     - 363 of 1,815
     - 0
     - 249,754

Sign-off does not list the windows it draws. Judged by the extent of the small
shapes in each window's GDS, the two draws share about 11 of the slice's
windows and 160 of the top's, so together they cover about 61 and 560
windows. The rest of each die was not run through the deck.
