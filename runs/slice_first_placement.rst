First placement of the slice
============================

The RTL of a6a41f2 was taken through detailed placement (``make slice-place``)
at depths 16 and 10, with the table SRAMs in upright columns and the scan pins
on the media edge. Timing is at SS with the scan flops, the clock gates, 5%
derates, 10% on the SRAMs and the setup uncertainty in, on estimated wires
with ideal clocks. The SRAM views are typical only, so every path through an
SRAM is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 16
     - Depth 10
   * - Outline
     - 133.1 x 133.1 um
     - 128.1 x 128.3 um
   * - Starting utilization
     - 51.1%
     - 51.0%
   * - Cells placed (taps and macros aside)
     - 32,115
     - 28,143
   * - Cell area placed, share of the free core
     - 6,409 um2, 53.1%
     - 5,748 um2, 52.7%
   * - Scan flops, clock gates
     - 11,330, 146
     - 10,388, 122
   * - SLVT share
     - 3.0%
     - 3.2%
   * - Worst setup slack, ``core_clk``
     - +64.7 ps
     - +28.1 ps
   * - Worst setup slack, ``media_clk``
     - +266.3 ps
     - +230.6 ps
   * - Match-and-issue into the pending table
     - +69.5 ps (``sched_phys``)
     - +74.1 ps (``deadline``)
   * - Match-and-issue into the entry states
     - +109.5 ps
     - +124.8 ps
   * - Worst hold slack, ideal clocks
     - +13.1 ps
     - +9.1 ps
   * - Global route overflow over the reduced capacity
     - none
     - not run (26 tracks, all with free tracks, before the move)

A move of the buffer by 0.2 um, to keep its top within one M4 pitch of the
north edge, changed the core slack of depth 16 from +33.7 to +64.7 ps and that
of depth 10 from +60.9 to +28.1 ps, with a different worst path each time.
Differences of about 30 ps between single runs are therefore noise, and the two
depths do not differ in timing.

The worst core path at depth 16 runs from the lookup register through the
region select of eight start pointers (one net of 46 loads) and two adders into
the start-gap mapping register:

.. code-block:: text

   0.0    0.0 ^ u_table_cache.lk_key[29]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
  47.6  172.4 ^ rebuffer2142/Y (BUFx6f_ASAP7_75t_L)
  39.3  470.4 ^ _39305_/CON (FAx1_ASAP7_75t_L)
 107.9  578.3 v _39311_/SN (FAx1_ASAP7_75t_L)
  ...
  23.1  811.4 ^ _39446_/SN (FAx1_ASAP7_75t_L)
   0.0  811.5 ^ u_start_gap.wrapped_q[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        876.2   data required time
         64.7   slack (MET)

At depth 10 the worst core endpoint is ``u_table_fill.fill_word[61]`` at
+28.1 ps. In the run before the buffer moved, the match-and-issue path was the
worst at depth 16: from the lookup register through the key compare of every
entry and the decision, known at 529 ps, into the increment of ``read_count``,
whose carry chain of three full adders starts only after the decision
(+33.7 ps). An increment computed from the register alone and selected by the
decision would take about 120 ps off that path.

Every path meets by more than 3% of the period before the clock tree, within
the goal of 5%. The placer put ``media_if`` along the media edge and ``req_in`` and
``cpl_out`` along the spine edge, as planned. The SRAM columns take the centre,
so the order unit stands east of them, under the keep-out, and ``start_gap``
in the south-west beside the region registers of ``cfg_slice``.

Not run: clock tree, hold repair, detailed routing and the IR-drop analysis.
The shift mode was read on the depth-16 placement and meets with over 2 ns.
