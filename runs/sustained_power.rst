Power and IR drop on the sustained workload
===========================================

Sign-off takes the activity for power and static IR drop from the workload run
of each level's testbench. Up to 17c8e6f the slice's workload ended in a
sustained part on a cold table cache, which measured table misses (0.045
lines per cycle) rather than the slice's rate, and power was taken over the
whole run. Both testbenches now warm the table cache and then run table hits
of equal lines read and written (specification chapter, Throughput), and the
``[power]`` table of each configuration takes the window between the
``sustained_start_ns`` and ``sustained_end_ns`` figures that the run prints
(24306d4).

.. list-table:: Sustained rate, sign-off bench check in Verilator
   :header-rows: 1

   * - Level
     - Measured
     - Bound
     - Floor in the bench
   * - Slice
     - 0.098 lines per cycle
     - 0.121
     - 0.081
   * - Top, host lines
     - 0.497 lines per cycle
     - 0.667
     - 0.444

The slice's power with the window was first measured on the layout of
219ad8e, whose design equals the signed-off one, so that only the activity
changed (``signoff run --only power,ir`` on a copy of the configuration):
45.24 mW over the whole run and 46.05 mW over the window, with a VDD drop of
0.453% and 0.454%. The SRAMs' fixed power (37.2 mW of the slice's total)
dominates, so the warm window adds less than 2% of power.

.. list-table:: Power and static drop, sign-off runs
   :header-rows: 1

   * - Level and run
     - Workload
     - Power
     - Drop (worst rail)
     - Limit
   * - Slice, 8e12cbb
     - whole run, cold cache
     - 45.43 mW
     - 0.47%
     - 1.0%
   * - Slice, 2241117
     - sustained window
     - 46.27 mW
     - 0.33% (VDD), 0.37% (VSS)
     - 1.0%
   * - Top, c4fcd0b
     - whole run
     - 367.73 mW
     - 1.28% (VDD), 1.16% (VSS)
     - 2.0%
   * - Top, 2241117
     - sustained window
     - 385 mW
     - 1.31% (VDD), 1.18% (VSS)
     - 2.0%

The slice's drop fell although its power rose slightly. The layout of
2241117 differs from the signed-off one (5,400 fewer placed cells, most of
them hold cells; record "Hold repair at its causes"), and where its drop
peaks was not compared. The split of 1.0% for the slice and 2.0%
for the top holds at every rail at both levels, and the worst rails add to
1.68% against 3%, so the grid was not changed. The figures of 2241117 come from
one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout.
