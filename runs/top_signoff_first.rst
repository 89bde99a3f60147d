First sign-off of the top
=========================

Two runs judged the routed top (run record "First routing of the top"). The
first was a whole run, ``signoff run signoff/media_top.toml -j 8 --out
build/top_signoff``, on the layout of 88d67f6. It was stopped after 26
minutes, with drc at 50 of its 363 windows, so that the second layout could
be built and judged. The second ran the timing and layout checks and lvs, which
the new layout could change, with ``--only timing,layout,lvs,levels,goals,record
--out build/top_backend/so_second``, on the layout of 1ac003d. Slacks are at
the extracted layout with 5% OCV and the clock uncertainty.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (88d67f6)
     - Second run (1ac003d)
   * - lock, design, bench, coverage, gatesim, size, structure, equiv, rtl, crossings
     - pass
     - not run
   * - parasitics, electrical, placement, corners, grid, macros, power, clocks, sdc, constrained, exceptions
     - pass
     - pass
   * - slack
     - fail: hold at FF -3.3 ps, 7 of 11,984 ends
     - pass
   * - ir
     - fail: VSS 2.51%
     - pass: VDD 1.29%, VSS 1.17%
   * - lvs
     - fail: 58 shorts
     - fail: 54 shorts
   * - routing
     - stopped before its end
     - fail: 400 router markers, 2 shorts
   * - drc
     - stopped at 50 of 363 windows
     - stopped at 16 of 363 windows
   * - levels
     - stopped before its end
     - fail: the slice's own run says FAIL
   * - record
     - stopped before its end
     - fail: no row of the top's figures
   * - mutants
     - stopped before its end
     - not run
   * - antenna, rebuilt, frozen, goals, faults
     - N/A
     - N/A

Hold at FF
----------

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 476 s
        fail hold/func/FF: -0.003303 ns (at least 0), u_cpl_collect.g_lane[0].u_lane.g_entry[2].entry[87]$_DFF_P_/QN
        to u_cpl_collect.g_lane[0].u_lane.g_entry[2].entry[98]$_DFF_P_/SI; 7 of 11984 endpoints miss, by 0.006479 ns in all

The seven ends are scan inputs between neighbouring flops of the completion
lanes, the same in both modes. The flow repaired hold to a margin of 5 ps on
estimated wires, and the routed wires took more than that. The margin is now
10 ps. The second layout met hold at every corner.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, second run
     - Hold, second run
   * - func, SS
     - +15.9 ps
     - +26.2 ps
   * - func, TT
     - +146.1 ps
     - +12.7 ps
   * - func, FF
     - +211.4 ps
     - +5.1 ps
   * - shift, SS
     - +86.6 ps
     - +26.2 ps
   * - shift, TT
     - +333.8 ps
     - +12.7 ps
   * - shift, FF
     - +475.7 ps
     - +5.1 ps

The worst setup path at SS runs from ``host_cpl_ready`` into the free-entry
count of a completion lane (``u_cpl_collect.g_lane[1].u_lane.space[2]``). By
the slice's timing view the path from ``u_sliceN/cpl_req`` through the
completion arbiter meets the period. The view gives ``cpl_req`` 358 ps after
the slice's clock pin and leaves the top the rest, so this does not show the
miss against the top's 55% share that the placement report found. That miss
remains until the RTL registers ``cpl_req`` at the spine.

IR drop
-------

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1125 s
        fail drop/VSS: 2.5143 % (at most 2), 17.6 mV at u_slice7 (478.656, 70.497)

The supplies are fed at bumps, since a grid fed over all its top straps shows
little. Each rail's bumps stand on a square lattice of 43.2 um, twice the
first grid's M9 strap pitch, and the VSS lattice is offset by half a pitch
both ways, so that the nearest bumps of the two rails are 30.5 um apart. A
bump feeds every strap of its rail under its 16 um pad, at three points along
each (``flow/top/bump_sources.py`` prints the points from the power grid's
DEF). The whole top drew 371 mW at TT, of which each slice counts with the
45.86 mW of its own sign-off run. On the first grid, with M8 and M9 straps
1.6 um wide at a pitch of 21.6 um, a pad covered one strap of its rail, and
the VSS lattice ends 42 um short of the east edge, where the worst drop lay.
The M8 and M9 straps are now at a pitch of 10.8 um, which doubles their metal
and puts one or two straps of each rail under every pad.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - M8 and M9 at 21.6 um
     - 1.83%
     - 2.51%
   * - M8 and M9 at 10.8 um
     - 1.29%
     - 1.17%

The limit is the top's 2.0% share of the 3% per rail.

Shorts
------

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 637 s
        fail shorts: 54 shorts: _05430_ to net18145 to net2175 to net2214, _04201_ to _04202_ to _04205_,
        _04501_ to _04502_ to _04505_, net2760 to net2762 to net2768 to net2833, net2758 to net2836 and 49 more

The shorts are the router's markers at the slice pins (422 violations in
the second layout), where wires of neighbouring pins meet inside the slice's
pin band. Their cause and the trials against them are in the run record
"First routing of the top". They stay until the slice's pins or abstract
leave room to reach each pin.

Routing
-------

.. code-block:: text

   FAIL  routing      4 of 17 items passed, 1316 s
        fail rules/Short/M5: 123 in .../routing/violations.txt: _04184_ and inst:u_slice0 at 10.188 189.091 um,
        _04188_ and inst:u_slice0 at 11.580 189.091 um, _04201_ and inst:u_slice0 at 14.892 189.091 um and 120 more
        fail rules/Metal_Spacing/M4: 87 in .../routing/violations.txt: inst:u_slice0 and net13471 at 46.188 316.944 um, ...

The checker counts 400 markers, against 422 in the router's own report. All
but a few lie on the slices' spine edges (y = 133.11 and 189.0 um) and media
edges (y = 5.13 and 316.98 um). The others are an end-of-line marker between
VSS and one net in the spine at 167.6, 181.4 um and two cut spacings on V5 and
V6. The two shorts between signal nets (M6 at 67.624, 5.200 um and M7 at
498.768, 188.816 um) lie beside slice edges too. Opens and wires outside the
die pass, and no net is above M7.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Figure, second run
     - Value
   * - Mean ``core_clk`` arrival at the top's registers, SS, TT, FF
     - 584 ps, 449 ps, 373 ps
   * - Skew among the top's registers
     - 41.6 ps
   * - Skew at the port registers (limit 47.1 ps)
     - 7.3 ps
   * - Slew at register clock pins, TT (limit 60 ps)
     - 31.9 ps

The media clocks reach no register of the top, so sign-off gives them no
latency here.

Open
----

The routing and lvs checks fail on the pin access at the slices (see Shorts
and Routing). drc was not run to its end on either layout. A third run, ``--only
drc --out build/top_backend/so_drc`` on the second layout, was stopped for
lack of time at 16 of its 363 windows. Those windows hold markers under rules
that stock blocks do not break, all in the spine: 70 of GCUT.AUX.1, 14 of
M4.W.5, 13 of M2.A.1, 8 of M5.W.5, 7 of V1.M2.EN.2, 2 of M4.S.2 (at the
router's VSS marker, 167.65, 181.44 um) and 2 of M3.A.1. They were not judged
by the check and are not yet diagnosed. mutants was not finished. levels needs the slice's own whole run to pass on the same GDS and
RTL, and its run in build/slice_signoff said FAIL when the second run read
it. No row of the top's figures stands in the table of recorded sign-off
figures yet, so record fails. Each stands in the pending list with its figure.
