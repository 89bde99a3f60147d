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
the budget.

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

Minimum delays are zero on all ports.

Spine path
----------

The path from the top's spine register to a slice's input register, and from a
slice's output register to the top's capture register, is split between the
levels.

.. list-table::
   :header-rows: 1

   * - Part
     - Share of 941 ps
     - Time
   * - Top, register to slice pin
     - 55%
     - 518 ps
   * - Slice, pin to register
     - 35%
     - 329 ps
   * - Setup uncertainty
     -
     - 28 ps
   * - Skew between the levels
     - rest
     - 66 ps

The slice sees the top's share, the skew and the uncertainty as outside its
pins. Since timing also subtracts the uncertainty, the slice's port delay is
``0.65 x 941 - 28 = 584`` ps, which leaves the slice its 329 ps.

.. list-table:: Slice (``func``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``req_*``, ``cpl_grant``, ``scan_in[0]`` (in), ``req_credit``,
       ``cpl_*``, ``scan_out[0]`` (out)
     - ``core_clk``
     - 584 ps
     - 584 ps
   * - ``media_out_ready``, ``media_in_*``, ``scan_in[1]`` (in),
       ``media_out_valid``, ``media_out_data``, ``scan_out[1]`` (out)
     - ``media_clk``
     - 530 ps
     - 530 ps

The top's constraint files leave the slice pins to the slice's timing view,
which gives the top all the time that the slice does not yet use. To hold the
top to its own share, its placement steps also read a budget file for the spine
pins of every slice.

.. list-table:: Top placement budget at the slice pins
   :header-rows: 1

   * - Pins
     - Constraint
     - Derivation
   * - ``req_*``, ``cpl_grant``
     - Output delay 395 ps
     - 941 - 28 - 518
   * - ``req_credit``, ``cpl_valid``, ``cpl_tag``, ``cpl_status``,
       ``cpl_data``, ``cpl_last``
     - Input delay 357 ps
     - 941 - 584, the latest a slice output may leave

``cpl_req`` is left out of that budget until the top takes it from a register
before its completion arbiter.

``scan_in[0]`` and ``scan_out[0]`` carry the spine budget although their pins
stand on the media edge. The top drives them from die-edge ports with 425 ps
outside, a few um away, so the spine budget is the tighter of the two.

The media ports of the slice take the top's 500 ps and about 30 ps more for the
top's port buffer and the 5.13 um strip between the die edge and the slice.
That leaves the slice 682 ps of the 1.25 ns period after the 38 ps
uncertainty.

The top measures more than that 30 ps. On the routed slice views (commit 4fd3197, ``make
top-place``, run record "First placement of the top", section Result) a media
input takes up to 58.4 ps from its port to the slice pin, and a media output
36.5 ps from the slice pin to its port. The input side is over the allowance
by 28 ps and the output side by 7 ps, so the two levels' media budgets do not
yet add up. The mismatch is open. Either the top's strip path must be brought
within 30 ps or the slice's media port delay raised, which takes the
difference from the slice's 682 ps.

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
