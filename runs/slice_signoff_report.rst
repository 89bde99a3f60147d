Sign-off report of the routed slice
===================================

These lines come from the whole sign-off run of the routed slice in
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean checkout of
8e12cbb (19 minutes at 12 jobs). The RTL is that of 72cc113, the frozen RTL
with the three changes of the second design review (Specification chapter,
section RTL freeze), laid out in the frozen outline. The run wrote its figures
to ``runs/signoff.csv``, so the record check is not applicable to it.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 41 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  electrical   13 of 13 items passed, 259 s
   PASS  crossings    8 of 8 items passed, 262 s
   PASS  slack        42 of 42 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 288 s
   PASS  coverage     3 of 3 items passed, 344 s
   PASS  routing      6 of 6 items passed, 561 s
   PASS  bench        16 of 16 items passed, 572 s
   PASS  gatesim      24 of 24 items passed, 706 s
   PASS  drc          3 of 3 items passed, 754 s
           note: the deck ran on 36 of the die's 169 windows; --seed draws others
           note: 21494 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 865 s
   PASS  ir           2 of 2 items passed, 924 s
   PASS  rtl          7 of 7 items passed, 1038 s
           note: not a full proof: 49 of 31724 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed, 1155 s
   PASS  sdc          21 of 21 items passed, 1156 s
   SIGNOFF PASS media_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack on extracted wires
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +29.0 ps (``req_valid`` into ``req_in``)
     - +8.8 ps
   * - ``func``
     - TT
     - +106.3 ps
     - +4.5 ps
   * - ``func``
     - FF
     - +148.9 ps
     - +1.6 ps (``rmw_engine`` into the scan input of a ``cpl_out`` flop)
   * - ``shift``
     - SS
     - +570.5 ps (an outbound FIFO word into ``media_port``)
     - +8.8 ps
   * - ``shift``
     - TT
     - +683.4 ps
     - +4.5 ps
   * - ``shift``
     - FF
     - +745.4 ps
     - +1.6 ps

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Static drop, worse rail
     - 0.47% (estimate, SRAM power as specified)
     - 1.0%
   * - Power of the workload run at TT
     - 45.4 mW, of which 37.1 mW in the SRAMs
     -
   * - Clock slew at a register, latency and skew of ``core_clk`` at SS
     - 37.9 ps, 213.4 ps, 41.5 ps
     -
   * - Skew at port registers
     - 15.3 ps
     -
   * - Router violations, opens, shorts
     - 0, 0, 0
     - 0
   * - Synthesized cells, placed cells, cell area, utilization with taps and macros
     - 26,208, 36,150, 6,466 um2, 66.0%
     -
   * - Wire length on M2 to M6
     - 293,867 um
     -
   * - Coverage of lines and branches
     - 99.8%, 99.4%
     - 90%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 26 of 30, 14 of 20

Paths through the SRAMs are estimates, because their timing views are
typical only. LVS traced the GDS's metal and vias to the cells' pins with the
SRAMs as black boxes, since the kit has no LVS deck and the SRAMs no drawing.

The setup slack in ``shift`` rose from +59.8 ps to +570.5 ps because each reset
path in that mode is now held to the tester's half period from the port
(Constraints chapter, section Resets). Hold at FF lies on a scan connection,
1.6 ps above zero. Hold of the copies under the top's clock tree is judged by
the flat run of the top (run record "Sign-off of both levels").

Mutants that survived
---------------------

Four mutants of the run survived. Two are the survivors of the earlier run
(the completion rotation in ``cpl_out``, whose order is free, and an SRAM enable
held under ``test_mode``, which the function never sees), and one holds a
write-back's start open while its intake is busy, which changes no port (it was
a survivor of the earlier run under another number). The fourth holds one
stage of the new size check at zero, so that a size whose two highest set bits
are adjacent at that place is taken. No refused size of the bench relied on that
stage alone. The ``region_size`` run now also writes two adjacent bits at every
place of the size field, and fails with that stage held at zero (tried at bits
5, 20 and 27 in the simulator). The sign-off mutant check of the landing
checks, run on 17c8e6f, then caught that mutant with ``region_size``.
