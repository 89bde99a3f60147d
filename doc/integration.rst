Integration
===========

``media_top`` is delivered as a hard block with eight ``media_slice``
partitions inside it. Both revisions, ``base`` and ``final``, have the same
outline, pins and floorplan, so the chip can take either without change to its
floorplan.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - GDS
     - ``make slice-gds``, ``build/slice/6_final.gds``
     - not yet built by any make target
   * - LEF
     - ``make slice-views``, ``build/slice/views/media_slice.lef``
     - not yet built by any make target
   * - Liberty
     - ``make slice-views``, one file per corner (SS, TT, FF) in
       ``build/slice/views``
     - not yet built by any make target
   * - Netlist
     - ``make slice-views``, routed netlist without taps and fillers
     - not yet built by any make target
   * - SPEF
     - ``make slice-views``, one file per corner in ``build/slice/views``
     - not yet built by any make target
   * - SDC
     - ``constraints/media_slice.func.sdc`` and ``.shift.sdc``
     - ``constraints/media_top.func.sdc`` and ``.shift.sdc``

The slice views are written from the routed slice, one corner per session, from
constraints without their driving-cell lines, so that the timing views carry no
assumption about the library of the chip. The top takes them through
``make top-views``. The SRAM models have a typical view only, so every timing
view is an estimate on the paths through an SRAM. The ``final`` revision is to
be delivered with the same set of views, and its ECO flow does not exist yet.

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
#. Return completion credits on ``host_cpl_credit``.
#. Configure each slice (``TABLE_BASE``, ``REGION_BASE[r]``,
   ``REGION_SIZE[r]`` and, if needed, ``IDLE_LIMIT``) before sending memory
   requests to its regions. A write to ``TABLE_BASE`` clears the table cache
   again with a new sweep, so it is best written before any traffic.

Before a core reset the host must flush all slices:

#. Stop sending memory writes.
#. Write ``FLUSH`` of each of the eight slices and wait for the eight
   completions.
#. Wait for the completions of all other outstanding requests.
#. Assert ``core_rst_n``.

Lines written after the flush and before the reset are lost, as are the open
blocks of a slice that was not flushed. A media reset of one channel needs no
action from the host, and shows only as latency.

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
   * - Do not change a region's size, start or gap while requests to that
       region are outstanding or a gap move is active (``STATUS`` bit 8).
     - The slice maps each request with the pointers it finds at
       match-and-issue.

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
by location after placement, so their lengths are known only from the routed
netlist.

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
     - not yet run
     - not yet run
     - top scan stitch

The chain lengths are final only from the routed slice at RTL freeze. The longest chain sets the time of one scan
load.
