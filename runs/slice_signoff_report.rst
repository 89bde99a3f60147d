Sign-off report of the routed slice
===================================

These lines come from the whole sign-off run of the routed slice (RTL of
dd31ff9 at depth 10, layout without rows on the spine and media edges,
``make slice-signoff``, 22 minutes at 8 jobs). The benches were those of
d4d7a36, the hazard bench among them. Every check passed except the record of
figures, which is in the pending list.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 246 s
   PASS  clocks       16 of 16 items passed, 1059 s
   PASS  electrical   13 of 13 items passed, 236 s
   PASS  routing      6 of 6 items passed, 980 s
   PASS  drc          3 of 3 items passed, 963 s
           note: the deck ran on 36 of the die's 169 windows; --seed draws others
           note: 21167 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 287 s
   PASS  ir           2 of 2 items passed, 1251 s
   PASS  crossings    8 of 8 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  rtl          7 of 7 items passed, 1315 s
           note: not a full proof: 50 of 31724 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1155 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN media_slice (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Worst slack on extracted wires
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +22.5 ps (``req_valid`` to a clock gate enable of ``req_in``)
     - +6.8 ps (``req_data[92]`` into ``req_in``)
   * - ``func``
     - TT
     - +106.2 ps
     - +8.9 ps
   * - ``func``
     - FF
     - +150.2 ps
     - +4.1 ps (a FIFO word into the next one's scan input)
   * - ``shift``
     - SS
     - +59.8 ps
     - +6.8 ps
   * - ``shift``
     - TT
     - +309.4 ps
     - +8.9 ps
   * - ``shift``
     - FF
     - +447.9 ps
     - +4.1 ps

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Static drop, VDD and VSS
     - 0.49% and 0.43% (estimates, SRAM power as specified)
     - 1.0%
   * - Power of the workload run at TT
     - 45.9 mW, of which 37.1 mW in the SRAMs
     -
   * - Clock slew at a register, TT
     - 40.9 ps
     - 60 ps
   * - Skew at port registers, SS, ``core_clk`` and ``media_clk``
     - 9.2 ps and 6.2 ps
     - 47.1 ps and 62.5 ps
   * - Router violations, opens, shorts
     - 0, 0, 0
     - 0
   * - Cell area, placed cells, utilization with taps and macros
     - 6,465 um2, 36,036, 66.0%
     -
   * - Wire length on M2 to M6
     - 293,970 um
     -

Paths through the SRAMs are estimates, because their timing views are
typical only. LVS traced the GDS's metal and vias to the cells' pins with the
SRAMs as black boxes, since the kit has no LVS deck and the SRAMs no drawing.
