Sign-off of both levels after closure
=====================================

Both levels of revision ``base`` were built and signed off once more from a
clean checkout of 2241117, with ``build/`` a link to an empty folder:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8

.. code-block:: text

   SIGNOFF PASS media_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS media_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layout changes since the first sign-off (8e12cbb and c4fcd0b) are the scan
chains stitched along the clock tree's leaves, delay cells for hold at both
levels with a 10 ps aim in the slice, the slice's port budgets taken from the
routed top, and power over the sustained workload.

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - Figure
     - Slice, 8e12cbb
     - Slice, 2241117
     - Top, c4fcd0b
     - Top, 2241117
   * - Setup at SS, ``core_clk``
     - +29.0 ps
     - +10.8 ps
     - +51.8 ps
     - +23.4 ps
   * - Setup at SS, media clock (worst)
     - +233.3 ps
     - +38.9 ps
     - +262.4 ps
     - +172.1 ps
   * - Hold at FF
     - +1.6 ps
     - +6.7 ps
     - +8.4 ps
     - +8.7 ps
   * - Logic cells
     - 26,204
     - 26,147
     - 9,962
     - 9,923
   * - Placed cells
     - 36,150
     - 30,723
     - 33,112
     - 26,766
   * - Cell area
     - 6,465.6 um2
     - 6,017.6 um2
     - 3,918.9 um2
     - 3,513.5 um2
   * - Power, IR drop (worst rail)
     - 45.4 mW, 0.47%
     - 46.3 mW, 0.37%
     - 367.7 mW, 1.28%
     - 384.7 mW, 1.31%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The media setup slack of the slice fell because its media ports now count
from the ``media_clk`` pin, so that the slice's own insertion delay is charged
to its paths (Constraints chapter). Both levels together place 272,550 cells,
with 219,099 logic cells.

The project's own checks
------------------------

``make checks`` ran on the same build as part of the command. The flat runs
at FF and in shift mode were also run side by side with ``make -j 4`` on that
build, into another folder, because the command runs them one after another.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-four-state``
     - pass, no control output unknown after reset at either level
   * - ``check-scan-shift``
     - pass, 17 chains and 86,720 flops
   * - ``check-flat-timing``, func at SS
     - setup +26.9 ps, hold +19.2 ps
   * - ``check-flat-timing``, func at FF
     - hold +5.2 ps
   * - ``check-flat-timing``, shift at SS
     - setup +808.3 ps, hold +29.4 ps
   * - ``check-flat-timing``, shift at FF
     - hold +9.1 ps
   * - ``check-targets``
     - 0 failed: utilization 50.9%, SLVT 4.5% and 2.1%, 763 pins unchanged,
       keep-out 8.06% and clear, channels 10.368 um, latency 9, IR drop
       0.37% and 1.31%, 1.68% together

Flat setup at SS lies 3.5 ps above the top's own result and above the slice's
own, and flat hold at FF lies 3.5 ps below the top's own, within the margins of
the Constraints chapter, section Agreement with flat timing. One of its rules
is not met. Flat hold at FF is worst on ``media_in_data`` into the inbound
FIFO (+5.2 ps, ``media0_in_data[28]`` of ``u_slice0``), while the slice's own
timing of that group gives +23.8 ps (an own run of the static timer on the
slice's exported netlist and FF parasitics with its SDC). The slice's minimum
of 35 ps on those inputs was measured on the top of 219ad8e, whose strip held
hold cells sized on the old view. The top of 2241117 was repaired on the new
view, which asks for less, so its strip now gives about 16 ps (35 ps less the 18.6 ps between the two results). The budget was
not measured again and no level was rebuilt for it, and flat timing passes.

The run took 3 h 39 min from 11:59: the slice's build and sign-off about 25
minutes, the top's build 5 minutes, its sign-off 2 h 15 min (most of it in
the routing check, 8,048 s, and the DRC deck, 4,762 s) and the own checks,
one after another, 57 minutes. Every one of them passed.
