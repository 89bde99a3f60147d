First synthesis of the top
==========================

The top's own logic was synthesized with ``make top-synth`` (about 5 s on
4 threads). The eight slices are cells of the slice's slow timing view, which
was written from the slice's placed database (outline 103.788 x 103.68 um,
no clock tree yet). The view rests on a slice RTL that was still being
completed, so every figure that involves a slice pin is an estimate.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (slices excluded)
     - 9,861
   * - Flops
     - 4,146 (4,144 plain flops, 2 reset synchronizer flops)
   * - Clock gates
     - 15
   * - Buffers and inverters
     - 2,050
   * - Other logic
     - 3,640
   * - SLVT cells
     - 35 (0.4%)
   * - Cell area before the scan swap
     - 1,762 um2
   * - Cell area after the scan swap
     - 2,064 um2

The plan expects about 14,000 cells in the top. The netlist has 70% of that,
and layout adds the rest: the placed top of the same netlist holds 17,290
cells, most of the added ones being repeaters on the request bus and the
completion lanes along the 470 um spine.

Flops by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - ``cpl_collect`` (two lanes of four 275-bit entries and a low word)
     - 2,515
   * - ``host_rx``
     - 623
   * - ``req_bcast``
     - 334
   * - ``interleave``
     - 317
   * - ``host_tx``
     - 287
   * - ``cfg_top``
     - 68
   * - ``reset_sync``
     - 2

The completion lanes hold 61% of the top's flops, so they set where the top's
logic sits along the spine.

Settings
--------

The register policy keeps every register of the RTL under its own name with
the same polarity, as in the slice. LVT cells are read first and SLVT beside
them. RVT cells are read only for the port driver of the constraints and are
not used. Flops without a scan twin (``DFFHQx4``, latches, negative-edge flops)
are not used, so that every flop can be swapped to ``SDFHx1`` after the
floorplan.

Later runs
----------

The same RTL on the routed views of the slice at ``PENDING_DEPTH`` 10 gives
9,927 cells with the same 4,146 flops.

Not checked
-----------

Equivalence of the top netlist with the RTL was not run. The slack of the
synthesis estimate is not a layout figure and is not recorded here. The
figures will move when the slice's RTL and layout are complete and its views
are written again.
