First placement of the top
==========================

These runs place the top against views of the placed slice (outline 103.788 x
103.68 um, no clock tree, slice RTL still being completed), written by
``make top-views`` from one copy of the slice's placed database. Figures at
slice pins are estimates for that reason. Each run is ``make top-place`` on 4
threads (about 35 s from synthesis to the report), with a global route
afterwards to read the congestion map. Slacks are setup at SS with 5% OCV and
the clock uncertainty, on estimated wires and ideal clocks.

Spine budget
------------

The slice's view gives the top all the time that the slice does not yet use
behind its pins (a setup of about 80 ps at ``req_*`` against the slice's
329 ps share). The first run spent it: the request bus reached the east slices
through a chain of ``BUFx2`` cells.

.. code-block:: text

   u_req_bcast.req_addr[29]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   87.20
   ...
   rebuffer8833/Y (BUFx2_ASAP7_75t_L)                        682.18
   u_slice7/req_addr[29] (media_slice)                       688.27
                                                    144.71   slack (MET)

That meets timing today but takes 688 ps of the top's 518 ps share, and would
fail once the slice fills its own share. The placement steps now also read
``flow/top/spine_budget.sdc``, which puts the slice's side of the budget
outside its pins: 395 ps of output delay at every spine input, and 357 ps of
input delay at every spine output. The report gives slack both ways.

Spine height
------------

Under the budget the placer drew the lane registers and the request registers
east, and the overflow of the global route rose twenty-fold, all of it in the
spine west of x = 200 um. The completion lanes OR the eight slice buses at
their registers, so each column's 148-bit buses run the spine to them. That is
the second case of the spine height in the floorplan chapter (1,230 wires,
about 56 um). With a 56 um spine the host pins fit at the spine's own west
edge, so the 20 um west column of the trials was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Core slack
     - TNS
     - Spine arrival, east slices
     - Completion budget slack
     - Overflow (tracks)
     - Die above 100%
   * - 20 um column, 30 um spine
     - 465.8 x 247.6
     - -10.3 ps
     - -152 ps
     - 688 ps
     - not set
     - 878
     - 0.1%
   * - same, with the spine budget
     - 465.8 x 247.6
     - -7.0 ps
     - -403 ps
     - 410 ps
     - -244 ps
     - 19,384
     - 2.8%
   * - 56 um spine, no column, spine budget
     - 445.9 x 273.5
     - -1.7 ps
     - -180 ps
     - 469 ps
     - -245 ps
     - 27
     - 0.0%

Result of the last run
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (taps excluded)
     - 17,797
   * - Cell area
     - 2,806 um2
   * - SLVT share
     - 12.0%
   * - Worst slack, ``core_clk``
     - -1.7 ps
   * - Worst slack, ``media0_clk`` to ``media7_clk``
     - +384 ps to +400 ps
   * - Worst slack of the reset bounds
     - -63.0 ps
   * - Slew, capacitance and fanout violations
     - 0

The worst core path runs from ``u_slice7/cpl_req`` through the completion
arbiter to the host credit counter (``u_host_tx.credit_count[7]``). The slice
output leaves at 114 ps by its view. Under the budget it leaves at 357 ps and
the path misses by 245 ps: the request passes fifteen levels of arbitration
and eight of the credit update in the cycle in which it crosses the spine, so
placement cannot close it. Registering ``cpl_req`` at the spine before the
arbiter would. Every completion data path meets the budget.

The reset bound from ``core_rst_n`` misses at ``u_slice3`` and ``u_slice7``
(-63 ps). The top brings the reset to the east slices in 312 ps,
and the slice's view puts a setup of 690 ps on its ``core_rst_n`` pin. That is
the path through the test-mode bypass of the slice's reset synchronizer, which
synthesis merged into the reset logic behind it, so that the functional case
analysis no longer cuts it. The slice's own synchronizer pins are reached in
130 ps.

Not checked
-----------

No clock tree, hold repair, routing or extraction was run. The top's own scan
chain (bit 16) is not stitched yet. Shift mode was not timed in these runs.
Equivalence of the placed netlist with the RTL was not run.
