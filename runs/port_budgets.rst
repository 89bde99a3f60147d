Port budgets from the routed top
================================

The slice held 584 ps at every spine port and 530 ps at every media port,
counted from its mean clock arrival. Those figures came from the plan's split
of the period, not from the top. This run measures what the routed top of
219ad8e really takes at each slice pin and derives the slice's port delays
and the top's placement budget from it (Constraints chapter, sections Slice
budgets and Agreement with flat timing).

Measurement
-----------

The top and slice layouts of 219ad8e were copied out of the main build and
measured at ed1f479 with the slice constraints of 219ad8e:

.. code-block:: text

   make top-budgets BUILD=<copy of the 219ad8e build> TOP_SLICE_SDC=<media_slice.func.sdc of 219ad8e>

Lines of the SS summary, in ps (the slice's slack is at the old delays, its
time is the latest arrival that its worst path accepts at the pin):

.. code-block:: text

   group            path  top_worst top_median slice_slack slice_time   leftover
   req_valid        max       435.5      178.9       23.5      634.2      198.7
   req_data         max       632.2      397.9       72.7      681.0       48.8
   cpl_req          max       667.8      633.8      137.9      189.3       55.9
   cpl_valid        max       658.0      604.8      183.2      144.0      111.0
   media_in_data    max       730.5      690.4      473.5     1166.0      435.5
   media_in_data    min        98.4      122.7       25.3      106.2       -7.8

The routed top takes more than the 584 ps on one of the seven spine input
groups and on four of the seven output groups, up to 632 ps into ``req_data``
of ``u_slice7`` and 668 ps behind ``cpl_req`` of ``u_slice3``. The slice's
worst path, ``req_valid`` at +29.0 ps in sign-off, sits where the top takes
436 ps. At the media edge the old delays ignored that the device's 500 ps
count from the die pin. From the slice's ``media_clk`` pin the top delivers
media inputs up to 731 ps late and as early as 48 ps (FF), because the top's
hold repair put about 180 ps of delay cells at SS in front of every media
input. The -7.8 ps of the last line sets the worst pin of each level against
the other, and flat timing, where each pin meets its own path, passed.

Trials
------

The first derivation kept the media delays on the slice's mean arrival (615,
535 and 590 ps in, 725 ps out) with negative minimums. It left the driving
cell's own delay out of the minimums, which the timer adds to every input
delay, so a spine minimum of 15 ps would have been 1 ps optimistic at FF. The
second, with that delay taken off, routed with setup +37.1 ps and failed hold
by 0.7 ps at FF on two register-to-SRAM paths inside the slice
(``u_req_in.g_slot[2].second_half[26]`` to the read-modify-write buffer),
not at a port. Its slice also came out with a media mean arrival of 162.4 ps
at SS, 26 ps later than the measured layout's 136.5 ps. From the mean, every
media share moves by that much with each rebuild of the slice's tree, and the
media output share would have reached 730 ps against 725. The media delays
now count from the ``media_clk`` pin, where only the top's strip and clock
buffer enter.

Result
------

``make slice-route slice-views THREADS=4`` at f58a33f, then ``signoff run
signoff/media_slice.toml --only slack,sdc``. The routed slice has 35,758 cells
and 6,458 um2 of cell area, against 36,150 and 6,466 um2 before.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 398 s
   PASS  sdc          21 of 21 items passed, 1243 s
   figures: period_ns=0.941 setup_slack_ns=0.021392 hold_slack_ns=0.000931

.. list-table:: Slice sign-off slack, ``func``
   :header-rows: 1

   * - Figure
     - Old delays (8e12cbb layout)
     - New delays
   * - Setup at SS
     - +29.0 ps, ``req_valid`` input
     - +21.4 ps, ``req_data[1]`` into ``u_req_in.g_slot[1].first_half[1]``
   * - Hold at FF
     - +1.6 ps
     - +0.9 ps, ``req_data[95]`` into ``u_req_in.g_slot[2].second_half[95]``

The ``req_data`` inputs now bind. Their path carries five hold buffers of
about 140 ps at SS in all, which the zero minimum needs at FF.

The worst setup slack of some port groups, timed on each layout's own
extraction by the slice session of ``make top-budgets``:

.. list-table::
   :header-rows: 1

   * - Group at SS
     - Old delays, 219ad8e layout
     - New delays, new layout
   * - ``req_valid``
     - +23.5 ps
     - +55.0 ps
   * - ``req_data``
     - +72.7 ps
     - +21.3 ps
   * - ``cpl_req``
     - +137.9 ps
     - +56.1 ps
   * - ``cpl_valid``
     - +183.2 ps
     - +49.7 ps
   * - ``cpl_data``
     - +108.9 ps
     - +57.5 ps
   * - ``media_in_valid``
     - +229.1 ps
     - +80.1 ps
   * - ``media_out_data``
     - +425.2 ps
     - +258.4 ps

Flat timing
-----------

A copy of ``tests/checks/flat_timing.tcl`` that also prints each port group's
worst path ran in the static timer on the measured pair, the top and slice of
219ad8e with the parasitics that the measurement extracted. The copy is not
kept in the repository.

.. code-block:: text

   flat timing func SS setup: worst slack 26.2 ps, 0 endpoints below zero, 8 media_slice copies, 0 drivers without parasitics, 0 partly without
   flat timing func SS hold: worst slack 9.9 ps, 0 endpoints below zero, 8 media_slice copies, 0 drivers without parasitics, 0 partly without
   flat timing func FF hold: worst slack 2.2 ps, 0 endpoints below zero, 8 media_slice copies, 0 drivers without parasitics, 0 partly without

.. list-table:: Worst slack through each group at SS, setup
   :header-rows: 1

   * - Group
     - Slice's own, new delays on the 219ad8e slice
     - Top's own, through the slice's view
     - Flat
   * - ``req_valid``
     - +82.5 ps
     - +193.0 ps
     - +193.3 ps
   * - ``req_data``
     - +1.7 ps
     - +141.7 ps
     - +141.7 ps
   * - ``cpl_req``
     - +26.9 ps
     - +56.2 ps
     - +59.8 ps
   * - ``cpl_data``
     - +17.9 ps
     - +114.5 ps
     - +114.9 ps
   * - ``media_in_valid``
     - +235.0 ps
     - +261.5 ps
     - +262.0 ps
   * - ``media_out_ready``
     - +264.9 ps
     - +280.9 ps
     - +282.0 ps

Over all nineteen groups, flat setup slack lay within 3.6 ps of the top's own
and at least 17 ps above the slice's own. Flat hold slack lay at most 0.8 ps
below the top's own at either corner and up to 10.9 ps above it
(``cpl_data`` at SS, 90.0 ps in the top and 100.9 ps flat). Because each
group's delay covers the top's worst pin, the slice's own slack sits far below
flat on most groups, whose worst slice path and worst top path meet different
pins.

Not run
-------

The whole sign-off of the slice was not run, only its slack and sdc checks
on the routed layout and an early run on its placement (lock, placement,
exceptions, constrained and sdc passed). The clocks check, which holds the
registers at ports near the mean arrival, was not run. The top was not built
again on the new slice or with the new placement budget, which was checked on
the placed top of 219ad8e only. Flat timing ran on the measured pair of
219ad8e, not on the new slice, whose top does not exist yet. The scan ports
keep their old delays and were not measured.
