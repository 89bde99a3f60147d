Timing constraints
==================

Each level has one constraint file per mode: ``constraints/media_slice.func.sdc``
and ``constraints/media_slice.shift.sdc`` for the slice, and
``constraints/media_top.func.sdc`` and ``constraints/media_top.shift.sdc`` for
the top. The targets are met at SS (0.63 V, 100 C) with OCV, and hold is also
met at FF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - both
     - 0.941 ns
     - 5.0 ns
     - 28 ps
     - 10 ps
   * - ``media_clk``
     - slice
     - 1.250 ns
     - 5.0 ns
     - 38 ps
     - 10 ps
   * - ``media0_clk`` to ``media7_clk``
     - top
     - 1.250 ns
     - 5.0 ns
     - 38 ps
     - 10 ps

Each clock is defined on the port of the same name. In ``shift`` the tester
drives all clock ports, and the uncertainties of ``func`` are kept.

OCV is applied as a derate of 0.95 early and 1.05 late on cell and net delays.
The SRAM models have a typical view only, so the slice's files derate them by
0.90 early and 1.10 late at every corner instead. The top has no SRAM of its
own and no such derate. Figures of paths that start or end at an SRAM are
estimates for that reason.

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive 5 fF.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Port delays
   * - ``func``
     - 0
     - 0
     - As derived below
   * - ``shift``
     - 1
     - 1
     - Half the shift period (2.5 ns) on all ports, as the tester drives
       inputs and strobes outputs mid-cycle

Both pins are set by case analysis in each mode. In ``shift`` the scan flops
take their scan inputs, the clock gates are open, the reset synchronizers pass
their ports through and the SRAMs are held idle.

Port budgets
------------

A port delay counts from the mean arrival of its clock at the registers of
the level, so that the insertion delay of the level's tree is not charged to
the budget. The slice's media ports are the exception (section Slice
budgets).

.. list-table:: Top (``func``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``host_req_*``, ``host_cpl_ready``, ``host_cpl_credit`` (in),
       ``host_req_ready``, ``host_cpl_*`` (out)
     - ``core_clk``
     - 425 ps
     - 425 ps
   * - Core scan chains, ``scan_in`` and ``scan_out`` bits 0, 2, ... 14 and 16
     - ``core_clk``
     - 425 ps
     - 425 ps
   * - ``mediaN_out_ready``, ``mediaN_in_*`` (in), ``mediaN_out_valid``,
       ``mediaN_out_data`` (out), and media scan chain bit 2N+1
     - ``mediaN_clk``
     - 500 ps
     - 500 ps

Minimum delays are zero on all ports of the top. The top has no register on
a media clock, so its media budgets count from the clock edge at the die pin.

Slice budgets
-------------

The slice's port delays hold the share of each spine and media path that the
routed top really takes, so that the slice's own timing agrees with flat
timing of the top and its eight copies. They are derived from the routed top
and the routed slice of main at commit 219ad8e, measured at SS and FF on wires
extracted with the platform's rules by ``make top-budgets`` (commit ed1f479,
run record "Port budgets from the routed top"). The top is timed with the
slice's timing view of the same corner.

Spine delays count from the slice's mean register arrival, as before. Media
delays count from the clock at the slice's ``media_clk`` pin, because the
device's 500 ps count from the clock at the die pin and the top has no
register on a media clock to take a mean from. The slice's own media
insertion delay is then charged to its own paths, and the media delays do not
move when the slice's media tree changes.

For every slice pin the top's share is counted from that reference. For an
input it is the latest or the earliest arrival at the pin. For an output it is
the output delay that would hold exactly the top's path behind the pin, with
the capture register's clock arrival and setup and the setup uncertainty, or
for the earliest figure its hold and the hold uncertainty. A media output's
path ends at the die port with the device's 500 ps.

.. list-table:: Clock arrivals on the routed layouts
   :header-rows: 1

   * - Arrival
     - SS
     - FF
   * - Top's spine registers, mean
     - 465.1 ps
     - 288.4 ps
   * - ``core_clk`` pin of the eight slices
     - 228.9 to 236.5 ps
     - 149.5 to 155.7 ps
   * - Slice registers behind ``core_clk``, mean
     - 214.4 ps
     - 131.7 ps
   * - ``media_clk`` pin of the eight slices, from the die pin, early and
       late
     - 26.5 to 26.9 ps, 33.2 to 33.6 ps
     - 15.4 to 15.5 ps, 18.7 to 18.9 ps
   * - Slice registers behind ``media_clk``, mean
     - 136.5 ps
     - 84.7 ps

The slices' mean core arrival lies 14 to 22 ps ahead of the top's at SS and 1
to 7 ps at FF. The top's hold repair puts about 180 ps of delay cells at SS in
front of every media input, because the device may change an input at the
clock edge of the die pin and the slice's registers see that edge 166 ps
later.

.. list-table:: The top's side of the slice pins, over the eight copies
   :header-rows: 1

   * - Class
     - Corner
     - Top's path, worst
     - Top's path, median
     - Share, worst
     - Share, median
     - Share, earliest
   * - Spine inputs, from the spine register's clock pin
     - SS
     - 582.5 ps
     - 351.9 ps
     - 632.2 ps
     - 398.2 ps
     - 59.9 ps
   * -
     - FF
     - 312.8 ps
     - 182.8 ps
     - 337.5 ps
     - 205.4 ps
     - 25.5 ps
   * - Spine outputs, to the capture register's data pin
     - SS
     - 660.3 ps
     - 346.0 ps
     - 667.8 ps
     - 356.9 ps
     - 33.2 ps
   * -
     - FF
     - 382.9 ps
     - 190.4 ps
     - 395.9 ps
     - 201.4 ps
     - 18.9 ps
   * - Media inputs, from the 500 ps mark at the die port
     - SS
     - 257.2 ps
     - 217.0 ps
     - 730.5 ps
     - 690.4 ps
     - 88.3 ps
   * -
     - FF
     - 129.4 ps
     - 108.6 ps
     - 613.9 ps
     - 593.2 ps
     - 47.7 ps
   * - Media outputs, to the die port
     - SS
     - 37.5 ps
     - 34.1 ps
     - 570.8 ps
     - 567.5 ps
     - 52.1 ps
   * -
     - FF
     - 19.1 ps
     - 17.5 ps
     - 537.7 ps
     - 536.2 ps
     - 28.8 ps

The far copy of each row sets the spine input figures. The spine outputs are
long at every copy, since the completion lanes that capture them stand at the
west end of the spine. The media strip is alike in front of every copy.

.. list-table:: Worst share at SS by copy
   :header-rows: 1

   * - Copy
     - Spine inputs
     - Spine outputs
     - Media inputs
     - Media outputs
   * - ``u_slice0``
     - 576.4 ps
     - 640.9 ps
     - 722.7 ps
     - 570.5 ps
   * - ``u_slice1``
     - 334.6 ps
     - 604.8 ps
     - 722.2 ps
     - 570.5 ps
   * - ``u_slice2``
     - 532.4 ps
     - 633.8 ps
     - 722.8 ps
     - 570.5 ps
   * - ``u_slice3``
     - 603.2 ps
     - 667.8 ps
     - 723.8 ps
     - 570.8 ps
   * - ``u_slice4``
     - 560.7 ps
     - 637.1 ps
     - 723.6 ps
     - 570.6 ps
   * - ``u_slice5``
     - 352.9 ps
     - 656.1 ps
     - 723.3 ps
     - 570.8 ps
   * - ``u_slice6``
     - 513.3 ps
     - 630.4 ps
     - 730.5 ps
     - 570.6 ps
   * - ``u_slice7``
     - 632.2 ps
     - 664.8 ps
     - 721.6 ps
     - 570.8 ps

A maximum is derived from the top's worst share on the group at SS. On the
spine, the time that neither level uses on the group's worst pins (the old
delay plus the slice's own slack there, less the top's share) is split evenly
between the top's room and the slice's slack, and the top keeps at least
20 ps. The top reads no budget at its media pins, so a media maximum is the
top's share plus 20 ps and the slice keeps the rest. Maximums are rounded up
to 5 ps. The 20 ps cover the differences between either level's own timing
and flat timing (extraction, and the early and late clock across the
boundary) and some rerouting of either level.

A minimum is the earliest share at either corner less 10 ps and less the
delay that the slice's driving cell (``BUFx2_ASAP7_75t_R``) adds to the input
delay at the pin's load, at most 30 ps at SS and 11 ps at FF on the spine and
12 and 6 ps on the media edge. It is rounded down to 5 ps. On the spine that
leaves zero. Outputs keep a minimum of zero, which lies at least 18 ps below
the earliest share at every output.

.. list-table:: Spine delays of the slice (``func``), from the mean arrival
   :header-rows: 1

   * - Ports
     - Top's share at SS
     - Slice's slack at the old delay
     - Unused
     - Maximum, old
     - Maximum, new
     - Earliest share, SS and FF
     - Minimum
   * - ``req_valid``
     - 435.5 ps
     - 23.5 ps
     - 172.0 ps
     - 584 ps
     - 525 ps
     - 86.5, 32.5 ps
     - 0
   * - ``req_opcode``
     - 491.9 ps
     - 30.6 ps
     - 122.7 ps
     - 584 ps
     - 555 ps
     - 67.2, 33.2 ps
     - 0
   * - ``req_last``
     - 501.5 ps
     - 105.4 ps
     - 187.9 ps
     - 584 ps
     - 600 ps
     - 124.7, 57.3 ps
     - 0
   * - ``req_tag``
     - 548.8 ps
     - 138.3 ps
     - 173.5 ps
     - 584 ps
     - 640 ps
     - 66.3, 30.9 ps
     - 0
   * - ``req_addr``
     - 572.4 ps
     - 67.7 ps
     - 79.3 ps
     - 584 ps
     - 615 ps
     - 63.4, 29.6 ps
     - 0
   * - ``req_data``
     - 632.2 ps
     - 72.7 ps
     - 24.5 ps
     - 584 ps
     - 655 ps
     - 59.9, 27.0 ps
     - 0
   * - ``cpl_grant``
     - 248.2 ps
     - 105.8 ps
     - 441.6 ps
     - 584 ps
     - 470 ps
     - 65.9, 25.5 ps
     - 0
   * - ``req_credit``
     - 510.4 ps
     - 134.9 ps
     - 208.5 ps
     - 584 ps
     - 615 ps
     - 44.7, 27.5 ps
     - 0
   * - ``cpl_req``
     - 667.8 ps
     - 137.9 ps
     - 54.1 ps
     - 584 ps
     - 695 ps
     - 108.6, 66.4 ps
     - 0
   * - ``cpl_valid``
     - 658.0 ps
     - 183.2 ps
     - 109.2 ps
     - 584 ps
     - 715 ps
     - 61.6, 45.4 ps
     - 0
   * - ``cpl_data``
     - 648.4 ps
     - 108.9 ps
     - 44.5 ps
     - 584 ps
     - 675 ps
     - 33.2, 18.9 ps
     - 0
   * - ``cpl_tag``
     - 592.3 ps
     - 148.6 ps
     - 140.3 ps
     - 584 ps
     - 665 ps
     - 77.4, 40.0 ps
     - 0
   * - ``cpl_status``
     - 532.9 ps
     - 160.3 ps
     - 211.4 ps
     - 584 ps
     - 640 ps
     - 65.5, 36.3 ps
     - 0
   * - ``cpl_last``
     - 550.7 ps
     - 170.2 ps
     - 203.5 ps
     - 584 ps
     - 655 ps
     - 87.2, 52.0 ps
     - 0

.. list-table:: Media delays of the slice (``func``)
   :header-rows: 1

   * - Ports
     - Top's share at SS, from the pin
     - Maximum, old, from the mean
     - Maximum, new, from the pin
     - Earliest share, SS and FF
     - Minimum, new
   * - ``media_in_data``
     - 730.5 ps
     - 530 ps
     - 755 ps
     - 98.4, 53.9 ps
     - 35 ps
   * - ``media_in_valid``
     - 650.4 ps
     - 530 ps
     - 675 ps
     - 88.3, 47.7 ps
     - 30 ps
   * - ``media_out_ready``
     - 705.2 ps
     - 530 ps
     - 730 ps
     - 116.0, 62.1 ps
     - 45 ps
   * - ``media_out_valid``, ``media_out_data``
     - 570.8 ps
     - 530 ps
     - 595 ps
     - 52.1, 28.8 ps
     - 0

The old media delays of 530 ps from the mean arrival stood for the device's
500 ps and about 30 ps of strip. From the pin, the same paths take 730 ps at
SS, of which the strip's hold cells are most of the difference. Without them
the media minimums would fall below zero and the slice's own hold repair
would take over. Since the top's hold repair sizes those cells on the slice's
timing view, ``make top-budgets`` is run again and the media minimums derived
anew whenever either level is built again.

``cpl_req`` takes its own output delay because the top's path from it through
the completion arbiter into ``u_cpl_collect`` takes 660 ps at SS, 70% of the
period in place of the planned 55%. ``cpl_valid`` and ``cpl_data`` come close
to it. The planned split of the spine path (55% of the period in the top, 35%
in the slice and the rest for skew and uncertainty, 584 ps at every spine
port) is replaced by these figures.

``scan_in[0]`` and ``scan_out[0]`` keep 584 ps on ``core_clk``, and
``scan_in[1]`` and ``scan_out[1]`` keep 530 ps on ``media_clk`` from the mean
arrival, with zero minimums. The top drives them from die-edge ports a few um
away. Their paths were not measured.

The top's constraint files leave the slice pins to the slice's timing view,
which gives the top all the time that the slice does not use. To hold the top
to its own share, its placement steps also read a budget file for the spine
pins of every slice (``flow/top/spine_budget.sdc``). Each delay there is the
core period less the setup uncertainty and the slice's new maximum on the pin,
plus 30 ps for the offset between the top's spine registers and the slice's
mean arrival (at most 26.9 ps at SS), which the ideal clocks of placement do
not see.

.. list-table:: Top placement budget at the slice pins
   :header-rows: 1

   * - Pins
     - Constraint
   * - ``req_valid``
     - Output delay 418 ps
   * - ``req_opcode``
     - Output delay 388 ps
   * - ``req_last``
     - Output delay 343 ps
   * - ``req_tag``
     - Output delay 303 ps
   * - ``req_addr``
     - Output delay 328 ps
   * - ``req_data``
     - Output delay 288 ps
   * - ``cpl_grant``
     - Output delay 473 ps
   * - ``req_credit``
     - Input delay 328 ps
   * - ``cpl_valid``
     - Input delay 228 ps
   * - ``cpl_data``
     - Input delay 268 ps
   * - ``cpl_tag``
     - Input delay 278 ps
   * - ``cpl_status``
     - Input delay 303 ps
   * - ``cpl_last``
     - Input delay 288 ps

``cpl_req`` stays out of that file. Placement estimates its arbiter path at
795 ps with setup, against 668 ps routed, and a miss of that size makes the
repair give up on the whole clock. On the placed top of 219ad8e every group in
the file meets these delays on placement estimates, by 43.6 ps at least
(``req_opcode`` of ``u_slice7``).

Agreement with flat timing
--------------------------

Flat timing of the top with its eight copies is the judge. With the delays
above, the following holds on every path through a slice pin, and a path
outside it means that a level has changed since the measurement:

- Setup slack in flat timing is at least the slice's own worst slack on the
  port group plus 10 ps.
- Hold slack in flat timing is at least the slice's own worst hold slack on
  the port group.
- Flat setup slack lies within 5 ps of the top's own, which reads the slice
  through its timing view, and flat hold slack is at most 5 ps below the
  top's own.

Flat timing of the measured pair (the top and slice of 219ad8e with the
parasitics of this measurement, by the project's flat timing script with each
port group's worst path printed as well) passed with
setup +26.2 ps and hold +9.9 ps at SS and hold +2.2 ps at FF. On the worst
path through each port group, flat setup slack lay within 3.6 ps of the top's
own and at least 17 ps above the slice's own under the new delays
(``media_out_ready``, +264.9 ps in the slice and +282.0 ps flat, where the
delay lies 25 ps over the top's share). Flat hold slack was at most 0.8 ps
below the top's own, and up to 11 ps above it at the slice outputs, where the
view reads hold pessimistically.

Resets
------

Each reset port is asserted at any time and released through the two-stage
synchronizer of its domain. The slice gives it an input delay of zero against
the clock of its domain. Its paths are bounded by a maximum delay of one
period of that domain (941 ps for ``core_rst_n``, 1,250 ps for ``media_rst_n``
and each ``mediaN_rst_n``), counted without clock latency, and have no hold
check. In ``shift`` the tester drives the reset ports, and the synchronizers
pass them straight to the synchronous resets of both domains. Each reset path
is then held to 2.5 ns from the port, the half period that the tester leaves
every input of that mode. The functional bound of 941 ps, kept there at first,
belongs to a clock that does not run in that mode, and the routed top missed it
by 60.7 ps on the reset tree into ``host_tx`` (run record "Second routing of
the top"). An input delay of 2.5 ns against the domain's clock, tried next,
also put the bound of a crossing on the core reset's paths into the media
domain.

Clock-domain crossings
----------------------

Each crossing between ``core_clk`` and a media clock lies inside a slice and
passes either a ``sync_bit`` or an ``async_fifo`` word that a synchronized Gray
pointer qualifies. The data path of each crossing is bounded in both directions
by a maximum delay of 941 ps, one period of the faster clock, counted without
clock latency. That keeps consecutive Gray codes and FIFO words from
overtaking each other. There is no hold relation between the clocks, so no hold
check is made across them. No path joins two media clocks. The top has no
register on a media clock, so its constraint files declare no relation between
``core_clk`` and the media clocks. A timing run of the flat hierarchy must
therefore take the crossing bounds from the slice constraints.

These bounds are the only exceptions besides the reset bounds, and each carries
its reason in the constraint file.
