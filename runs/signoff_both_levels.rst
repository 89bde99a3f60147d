Sign-off of both levels
=======================

Both levels of revision ``base`` were built and judged from a clean checkout
with ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8``. The
slice's step ran on commit 8e12cbb and ended in ``SIGNOFF PASS`` (run record
"Sign-off report of the routed slice"). The top's step then stopped on its IR
check, because a clean build had no typical timing view of the slice. The top's
sign-off target now builds it (c4fcd0b), and ``make top-signoff`` followed by
``make checks`` ran on that commit in the same checkout. Neither change touches
the slice's RTL, flow or layout. Each run wrote its figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        23 of 23 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  slack        42 of 42 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 1169 s
   PASS  lvs          7 of 7 items passed, 1276 s
   PASS  clocks       10 of 10 items passed, 1360 s
   PASS  ir           2 of 2 items passed, 1784 s
   PASS  drc          3 of 3 items passed, 3544 s
           note: the deck ran on 363 of the die's 1815 windows; --seed draws others
           note: 256681 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 6698 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS media_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Figures of the top's run
   :header-rows: 1

   * - Figure
     - Result
   * - Setup at SS, ``core_clk`` and the worst media clock
     - +51.8 ps and +262.4 ps
   * - Hold at FF, SS and TT
     - +8.4 ps, +26.1 ps, +16.2 ps
   * - Setup in ``shift`` at SS
     - +1,567.4 ps
   * - Static drop, VDD and VSS
     - 1.28% and 1.16% (estimates, SRAM power as specified)
   * - Synthesized, placed and routed cells of the top
     - 9,965, 33,112 with the repair and hold buffers
   * - Cells of both levels
     - 219,594
   * - Router violations, DRC markers beyond the stock rules
     - 0, 0
   * - Coverage of lines and branches
     - 99.6%, 98.4%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20

The routing check's own tile reports listed markers in two strips of one
tiling (12 and 35, metal spacing and end-of-line rules between top nets in the
spine) and in one strip of the other (13), and the check passed all six of its
items. How it weighs the tile reports was not looked into, and those places
were not rerouted. An ECO that reroutes their nets with the open router was
tried twice and stopped at its first step, because the layout read from DEF
carried no route guides (DRT-0626).

The surviving mutants of the top's run are the SRAM enable under
``test_mode`` in one copy, and three that change which open entry is chosen
for write-back when the table is full, which the specification leaves free.

The project's own checks
------------------------

``make checks`` ran on the same build, with ``-j 8`` (about 15 minutes, most of
it in the four flat timing runs of the static timer).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing of the top with the eight copies on their own netlist and
       parasitics, ``func`` at SS
     - pass: setup +31.0 ps, hold +8.8 ps
   * - The same, ``func`` at FF
     - pass: hold +1.6 ps
   * - The same, ``shift`` at SS and FF
     - pass: setup +792.6 ps, hold +23.7 ps at SS and +3.4 ps at FF
   * - Drivers without parasitics in the flat run
     - 0 with a load; 3,367 unused adder outputs have none, and are counted
       apart
   * - Scan shift at 5.0 ns through every chain
     - pass: 17 chains (16 in the slices, 7,803 and 2,519 flops each, and
       the top's 4,144)
   * - No control output unknown after reset, slice and top
     - pass: 0 unknown samples
   * - Targets (utilization, SLVT, pins, keep-out, channels, orientations,
       latency, IR split)
     - pass: 0 failed, the IR drops adding to 1.75%

The flat run first failed for reasons of its own script, which the second
routing of the top also showed on the layout before it: the slice's crossing
bounds were not applied, so FIFO words were timed across clocks at a common
edge (-802 ps); the budgets counted from the mean clock arrival over every
register of the eight copies, which put host input hold at -11.2 ps; and the
unused adder outputs were counted as missing parasitics. The script now
applies the slice's crossing bounds for each media clock, counts the budgets
from the top's own registers as the top's sign-off does, and sets unloaded
drivers apart. Its bad input (a block under a top against a 20 ps clock) still
fails.
