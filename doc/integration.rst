Integration
===========

``media_top`` is delivered as a hard block with eight ``media_slice``
partitions inside it. Both revisions, ``base`` and ``final``, have the same
outline, pins and floorplan, so the chip can take either without change to its
floorplan.

Hand-off views
--------------

``make handoff`` gathers the views of both revisions and both levels, one
folder per revision, after the sign-off runs of ``make signoff``:
``build/handoff/base/media_slice``, ``build/handoff/base/media_top``,
``build/handoff/final/media_slice`` and ``build/handoff/final/media_top``.
Each holds the following, and stops if a level's sign-off run is missing or
did not pass.

.. list-table::
   :header-rows: 1

   * - View
     - Slice (``base``; ``final``)
     - Top (``base``; ``final``)
   * - GDS
     - ``make slice-gds``; ``make final-slice-gds``
     - ``make top-gds``; ``make final-top-gds``
   * - LEF
     - ``make slice-views``; ``make final-slice-views``
     - ``make top-handoff``; ``make final-top-handoff``
   * - Liberty at SS, TT and FF
     - the same targets, one file per corner
     - the same targets, one file per corner
   * - Netlist
     - routed netlist without taps and fillers
     - routed netlist without taps and fillers
   * - SPEF
     - one file per corner
     - one file per corner
   * - SDC
     - ``constraints/media_slice.func.sdc`` and ``.shift.sdc``
     - ``constraints/media_top.func.sdc`` and ``.shift.sdc``
   * - Sign-off summary
     - verdict, checks and main figures of the level's sign-off run
       (``flow/handoff_summary.py``)
     - the same

The slice views are written from the routed slice, one corner per session, from
constraints without their driving-cell lines, so that the timing views carry no
assumption about the library of the chip. The top takes them through
``make top-views`` (``final``: ``make final-top-eco``, which reads the final
slice's views into the routed ``base`` top).

The top views are written in the same way from the routed top, with the
functional constraints. Each corner is loaded alone, together with the slices'
Liberty of that corner, so the top's timing views rest on the slices' timing
views and not on their netlists. The SRAM models inside the slices have a
typical view only, so every timing view of either level is an estimate on the
paths through an SRAM. In the functional constraints ``scan_en`` and
``test_mode`` are held at 0, so these two ports have no arcs in the top's
Liberty. The timing views give the arcs at the clock ports, so the top's clock
insertion delay is part of every setup, hold and clock-to-output value.

The top's LEF is written as the slice's is. It keeps the drawn shapes near the
edges, closes each layer further in, and cuts every pin out of the obstruction
that its own wire makes. Without that cut every one of the 2,972 signal pins
lies under obstruction on its own layer, and the chip's router cannot reach it.

Revisions
---------

Revision ``final`` adds the keyed randomizer to every slice and changes
nothing in the top's own netlist. It is an ECO of the routed ``base`` slice
(Specification chapter, section Revision final): the ``base`` cells keep their
places, and sign-off's frozen check of the ``final`` slice against the routed
``base`` slice keeps its pins, their order along the edges, its outline, the
placement of every ``base`` cell that the new netlist still uses and the clock
tree, with the exceptions listed in ``signoff/media_slice_final.toml``. The
``final`` top is the routed ``base`` top with the ``final`` slice's views and
the repair that these call for; its frozen check keeps the outline, the pins,
every ``base`` cell in its place (the eight slices included) and the clock
tree.

Pins
----

The pins of the slice and of the top are the same in both revisions, layer,
shape and place, as the frozen checks of both levels show on the layouts. The
slice's abstract adds to each pin the piece of its own wire that continues the
pin on its track inside the slice, and the two revisions' abstracts are
identical at every one of the 765 pins, stub included (``make
check-final-pins``). The ECO gives every port net of the slice its base
wiring back after routing and repair, and holds it while the nets that cross
it are routed again (specification chapter, section Revision final). A
``final`` slice therefore drops into the ``base`` top floorplan, and the
top's ECO routes no top net again at the slices' pins. The top reads the
``final`` abstract for its timing views and checks. The pins of
``media_top`` itself, which are what the chip sees, are the same in both
revisions.

Port budgets
------------

Every port of the slice carries the budget that the routed top gives it, and
the top's ports carry those of the requirements; both are in the Timing
constraints chapter. The budgets count from each level's mean clock arrival at
its registers, so a slice whose tree comes later as a whole keeps its
budgets. Flat timing of the top with its eight slices checks that the two
levels' budgets agree (``make check-flat-timing``, and
``make check-final-flat-timing`` for ``final``).

Power
-----

The slice's supply pins are its M6 straps (VDD and VSS, 0.288 um wide at a
pitch of 5.4 um); the top lands its M7 straps on them. The top's supply comes
from the M8 and M9 mesh, fed at bumps on a 43.2 um lattice, which the chip's
bump plan has to match or better. The static IR-drop limit of 3% per rail is
shared: 1.0% for the slice and 2.0% for the top, which carries the current of
all eight slices (Floorplan and clocking chapter, section Power grid).

Monitor keep-out
----------------

Each slice leaves the north-east square of 28.3% of its side (8.06% of its
area) for the chip's process and thermal monitor: no cell and no wire below
M5 lies in it, and the M5 and M6 supply straps cross it. The monitor's own
connections are the chip's to route above M6 or from the slice's edge.

Estimates and checks not run
----------------------------

The SRAM models have a typical timing view only, derated by 10% at every
corner, and a fixed power, so every figure through an SRAM is an estimate.
DRC runs on sampled windows of each layout. The scan chains are shifted in
simulation; no test patterns are generated. The Murphi model of the three-
block pipeline of ``final`` had not finished after 15 minutes and was not
run to the end.

Clocks and resets
-----------------

The top expects ``core_clk`` at 1.0625 GHz and each ``mediaN_clk`` at 800 MHz
from the chip, each media clock asynchronous to the core clock and to the
other media clocks. The port delays that the block assumes are given in the
Timing constraints chapter. ``mediaN_clk`` and the data ports of channel N are
placed together on the die edge next to slice N.

Each reset is active low, asserted asynchronously and released through a
synchronizer inside the block, so the chip can drive the reset ports from any
source that holds them for the time given in the Interface chapter, section
Resets.

Reset sequence
--------------

After power-up:

#. Hold ``core_rst_n`` and all ``mediaN_rst_n`` low with the clocks running.
#. Release the resets, in any order.
#. Each slice clears its table cache for 256 cycles and then returns three
   request credits to the top. A request to a slice that has not yet returned
   its credits waits in the top.
#. Return completion credits on ``host_cpl_credit``. They are counted from
   the first rising edge of ``core_clk`` after ``core_rst_n`` rises.
#. In ``final`` only, write ``KEY[r]`` of every region in use with the keys
   kept in non-volatile storage. This must come before ``REGION_SIZE[r]``, so
   that no request of the region is ever mapped under the zero keys that the
   reset leaves. On the first power-up of a module the firmware chooses the
   keys, keeps them and writes them here.
#. Configure each slice before sending memory requests to its regions:
   ``TABLE_BASE``, then for every region in use ``REGION_BASE[r]`` and
   ``REGION_SIZE[r]``, which sets start 0 and gap N, and then
   ``REGION_START[r]`` and ``REGION_GAP[r]`` from the values kept before the
   reset. Write ``IDLE_LIMIT`` if needed. A write to ``TABLE_BASE`` clears the
   table cache again with a new sweep, so it is best written before any
   traffic. On the first power-up of a module no pointers have been kept, and
   they stay as ``REGION_SIZE[r]`` sets them.

The start and gap pointers are module metadata, which the module's firmware
keeps as it keeps the indirection table in media. A core reset clears them
with the other registers. Before a core reset, and before power is removed,
the firmware must flush all slices and save the pointers:

#. Stop sending memory writes.
#. Write ``FLUSH`` of each of the eight slices and wait for the eight
   completions.
#. Wait for the completions of all other outstanding requests.
#. Read ``STATUS`` of each slice until bit 8 (gap move active) reads low in
   every slice. A gap move can start after a flush has completed even though
   no write follows, because a move that the 64th write of a region asked for
   waits behind the flush at match-and-issue.
#. Read ``REGION_START[r]`` and ``REGION_GAP[r]`` of every region in use and
   keep them in non-volatile storage.
#. Assert ``core_rst_n`` or remove power.

In ``final`` the keys are module metadata as well, and a core reset clears
them. They cannot be read back, so the firmware keeps each key in non-volatile
storage from the time it writes it, and no step above is needed for them.

The global persistent flush on power loss runs the same steps. A core reset or
a power loss without them places every block that a gap move has moved at its
old place, so the host reads other blocks' data. Lines written after the flush
and before the reset are lost, as are the open blocks of a slice that was not
flushed, whether or not the pointers were kept. A media reset of one channel
needs no action from the host, and shows only as latency.

Host obligations
----------------

.. list-table::
   :header-rows: 1

   * - Obligation
     - Reason
   * - Do not reuse a tag before its completion has been returned.
     - Completions return in any order and are matched by tag.
   * - Return one completion credit on ``host_cpl_credit`` for each completion
       that it can take, at most 255 outstanding.
     - A completion starts only with a credit, and none are held after a core
       reset.
   * - Flush all slices before a core reset.
     - A core reset clears open blocks.
   * - Before a core reset or a power loss, once ``STATUS`` bit 8 reads low
       in every slice, keep ``REGION_START[r]`` and ``REGION_GAP[r]`` of every
       region in use in non-volatile storage. After the reset and the table
       sweep, write them back after ``REGION_SIZE[r]`` and before any memory
       request.
     - A core reset clears the pointers, and blocks that gap moves have
       placed would be looked for at their old places.
   * - Do not change a region's size, start or gap while requests to that
       region are outstanding or a gap move is active (``STATUS`` bit 8).
     - The slice maps each request with the pointers it finds at
       match-and-issue.
   * - ``final`` only. Write ``KEY[r]`` only after ``FLUSH`` has completed,
       with no request to region r outstanding and ``STATUS`` bit 8 low, and
       treat the region's data as lost unless the keys are those it was
       written under.
     - A key write gives every block of the region a new place. The slice
       refuses it with status 2 while the region has a valid pending entry or
       a gap move is asked for or active.
   * - ``final`` only. Keep every key written in non-volatile storage, and
       after a core reset write ``KEY[r]`` before ``REGION_SIZE[r]`` and before
       any memory request to the region.
     - A core reset clears the keys, they cannot be read back, and under zero
       keys every block is looked for at another place.

The register fields are given in the Interface chapter.

Scan
----

The block has 17 scan chains: two in each slice (``core_clk`` and
``media_clk``) and one in the top (``core_clk``). Each chain stays within one
clock domain. The bit of ``scan_in`` and ``scan_out`` that belongs to each chain
is given in the Interface chapter.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Shift
     - 1
     - 1
     - All clock ports from the tester at 200 MHz
   * - Capture
     - 0
     - 1
     - Tester pulses
   * - Function
     - 0
     - 0
     - Functional clocks

With ``test_mode`` high the reset synchronizers pass the reset ports through
and the SRAM enables are held low, so the SRAMs are not tested by scan. The two
flops of each reset synchronizer are not on a chain. The chains are stitched
by location after placement and stitched again in the same order of ends once
the clock tree is built, so that the flops of one leaf buffer follow each
other and only the links between leaves see clock skew. Their order is
therefore known only from the routed netlist.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chain
     - Flops
     - Shift at 200 MHz
     - Run
   * - Slice ``core_clk``
     - 7,803
     - 39.0 us
     - slice flow to scan stitching, depth 10, commit d4d7a36
   * - Slice ``media_clk``
     - 2,519
     - 12.6 us
     - slice flow to scan stitching, depth 10, commit d4d7a36
   * - Top ``core_clk``
     - 4,144
     - 20.7 us
     - top flow to the clock tree, commit 219ad8e with the chains along the leaves
   * - Slice ``core_clk``, ``final``
     - 8,406
     - 42.0 us
     - ``make check-final-scan-shift`` on the routed ``final`` slice
   * - Slice ``media_clk``, ``final``
     - 2,519
     - 12.6 us
     - ``make check-final-scan-shift`` on the routed ``final`` slice

The ``final`` slice adds its 631 new flops to the core chain as one run in
order by place, after the last ``start_gap`` flop of the ``base`` chain, and
drops the 28 flops that ``final`` no longer has; every other flop keeps its
place in its chain. The longest chain sets the time of one scan load.
