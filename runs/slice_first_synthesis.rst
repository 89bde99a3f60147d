First synthesis of the slice
============================

The slice RTL as first committed (1e3f953) was synthesized by ``make
slice-synth`` at ``PENDING_DEPTH`` 16, the RTL default, on the SS libraries
with LVT first and SLVT beside it, registers kept one to one with the RTL.

.. code-block:: text

   cells 34286
   registers 11575
   area 9976.009

Synthesis estimated that the core clock was missed by 24 ps. The area includes 4,128 um2 of SRAM by their Liberty views, so the cells take
5,848 um2 before the scan swap and 6,691 um2 after it, against the 3,500 um2 of
the plan. Registers alone are 44% of the plan's 26,000 cells.

.. list-table:: Registers by unit, 1e3f953, depth 16
   :header-rows: 1

   * - Unit
     - Registers
   * - ``media_if``
     - 4,056
   * - ``req_in``
     - 2,026
   * - ``order_unit``
     - 1,936
   * - ``cpl_out``
     - 1,343
   * - ``start_gap``
     - 860
   * - ``cfg_slice``
     - 624
   * - ``rmw_engine``
     - 354
   * - ``table_cache``
     - 235
   * - ``table_fill``
     - 137

At depth 10 the same RTL gave 30,816 cells, so the depth alone could not bring
it near 26,000.

Depth after the RTL was trimmed
-------------------------------

The RTL was then trimmed (a6a41f2) and synthesized again at four depths. The
placed counts come from the flow through detailed placement (``make
slice-place``) and count every cell but taps and macros, port and repair
buffers included.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells after synthesis
     - Registers
     - Cells placed
     - Outline (um)
   * - 10
     - 26,293
     - 10,396
     - 28,110
     - 128.1 x 128.3
   * - 12
     - 27,526
     - 10,702
     - not placed
     -
   * - 14
     - 28,753
     - 11,030
     - not placed
     -
   * - 16
     - 30,021
     - 11,338
     - 32,452
     - 133.1 x 133.1

Each entry of the pending table costs about 615 cells after synthesis and 680
once placed. Depth 10 lies nearest 26,000, 8% above it, and 26,000 would take
a depth of about 7, outside the accepted range. Depths 12 and 14 were
synthesized only.
