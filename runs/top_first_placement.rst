First placement of the top
==========================

These runs place the top against views of the placed slice (no clock tree),
written by ``make top-views`` from a copy of the slice's placed database. The
slice's RTL was still being completed, so its outline moved between runs
(103.8, 137.3 and 133.2 um), and each section names the one it used. Figures
at slice pins are estimates. Each run is ``make top-place`` on 4
threads (about 35 s from synthesis to the report), with a global route
afterwards to read the congestion map. Slacks are setup at SS with 5% OCV and
the clock uncertainty, on estimated wires and ideal clocks.

Spine budget
------------

On the 103.8 um slice, the slice's view gives the top all the time that the slice does not yet use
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

On the same slice, under the budget, the placer drew the lane registers and
the request registers east, and the overflow of the global route rose
twenty-fold, all of it in the spine west of x = 200 um. The completion lanes OR the eight slice buses at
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

Repair and threshold voltages
-----------------------------

On the 137.3 um slice the same flow gave a core slack of -109 ps with 29% SLVT
cells, over the limit of 25%. Two causes were read from the repair log and the
cell counts. The arbiter path of ``cpl_req`` missed its budget by over 10% of
the period, so the repair took the clock to be out of reach and took fewer
steps everywhere. And the resizer had swapped 3,516 repeaters of the long
spine nets to SLVT. ``cpl_req`` is now left out of the budget until the top
registers it, repeaters are kept LVT in every step, and repair may rebuild
logic cones (it kept the netlist's logic as written before).

.. list-table::
   :header-rows: 1

   * - Run (137.3 um slice)
     - ``cpl_req`` budgeted
     - Repeaters
     - Logic
     - Core slack
     - SLVT share
   * - first
     - yes
     - any threshold
     - as written
     - -109.3 ps
     - 29.0%
   * - repeaters LVT
     - yes
     - LVT
     - as written
     - -158.3 ps
     - 6.2%
   * - ``cpl_req`` left out
     - no
     - any threshold
     - as written
     - -68.0 ps
     - 19.3%
   * - logic rebuilt
     - no
     - any threshold
     - rebuilt
     - -36.2 ps
     - 26.4%
   * - no threshold swaps at all
     - no
     - LVT
     - rebuilt
     - -144.1 ps
     - 5.4%
   * - kept
     - no
     - LVT
     - rebuilt
     - -72.4 ps
     - 11.4%

Result
------

The slice then settled at 133.2 um (``PENDING_DEPTH`` 16) and, at depth 10,
at 127.872 x 127.98 um, for which the slice flow also wrote routed views
(clock tree and extracted parasitics included). The top now takes those views
by default. Both runs below are the current flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed views, 133.2 um slice
     - Routed views, 127.9 um slice
   * - Die
     - 563.436 x 332.37 um
     - 542.592 x 322.11 um
   * - Cells after synthesis
     - 9,925
     - 9,927
   * - Placed cells (taps excluded)
     - 17,899
     - 18,125
   * - Cell area
     - 2,739 um2
     - 2,757 um2
   * - SLVT share
     - 10.1%
     - 8.5%
   * - Worst slack, ``core_clk``
     - -43.8 ps (TNS -101 ps)
     - -24.2 ps (TNS -81 ps)
   * - Worst slack, ``media0_clk`` to ``media7_clk``
     - +258 ps
     - +279 ps
   * - Worst slack of the reset bounds, ``func``
     - +73.3 ps
     - +222.8 ps
   * - Worst slack, ``shift``
     - -8.3 ps (reset bound)
     - +31.1 ps (reset bound)
   * - Spine arrival at the east slices
     - 474 ps (budget slack +44 ps)
     - 488 ps (budget slack +30 ps)
   * - Completion budget slack
     - -41.8 ps
     - -38.2 ps
   * - Media port to slice pin, slice pin to media port
     - 44.5 ps, 36.9 ps
     - 58.4 ps, 36.5 ps
   * - Global route overflow
     - 9 tracks
     - 69 tracks, none of the die above 100%
   * - Slew, capacitance and fanout violations
     - 0
     - 0

The worst core path runs from ``u_slice7/cpl_req`` through the completion
arbiter into the host credit counter (``u_host_tx.credit_count[7]``). The
request passes about fifteen levels of arbitration and eight of the credit
update in the cycle in which it crosses the spine. Under the budget the slice
output would leave at 357 ps and the path would miss by some 230 ps, which
placement cannot close. Registering ``cpl_req`` at the spine before the
arbiter would. The worst completion path under the budget runs from
``u_slice7/cpl_valid`` into the free-entry count of a lane (``space``), which
is also decided in the cycle of arrival.

On the placed views, the top's own reset net in ``shift`` reached
``u_cfg_top.slot_valid`` 8 ps after the bound of the functional period, since
the placement steps repair the functional mode only. On the routed views it
meets by 31 ps.

The media ports take up to 58 ps from a port to the slice pin and 37 ps from a
slice pin to the port, against the 30 ps that the slice's media port delay
allows for them.

Not checked
-----------

No clock tree, hold repair, routing or extraction was run. The top's own scan
chain (bit 16) is not stitched yet. Equivalence of the placed netlist with the
RTL was not run.
