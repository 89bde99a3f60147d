Runs
====

The table lists the runs that decided something, at both levels. Up to
placement, figures are at SS on estimated wires with ideal clocks; routed runs
give the sign-off figures on extracted wires with the clock tree. WNS and TNS
are of setup at SS in ``func``; hold is the worst over every mode and corner
once repaired (before repair for placed runs). Area is the placed cell area
without macros, taps and fillers. Each row's record holds the report lines,
the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - Level, commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - slice, a6a41f2, depth 16
     - global route
     - +33.7 ps
     - 0
     - +10.2 ps
     - 0
     - not reached
     - 6,435 um2
     - ``slice_first_placement.rst``
   * - slice, a6a41f2, depth 10
     - global route
     - +60.9 ps
     - 0
     - +15.5 ps
     - 26 tracks
     - not reached
     - 5,754 um2
     - ``slice_first_placement.rst``
   * - slice, dd31ff9
     - sign-off, VSS drop 3.03%
     - +31.1 ps
     - 0
     - +1.9 ps
     - 79 tracks
     - 0
     - 6,499 um2
     - ``slice_signoff_first.rst``
   * - slice, dd31ff9, no edge rows
     - sign-off, every check passed, record taken at b7e4b81
     - +22.5 ps
     - 0
     - +4.1 ps
     - 1 track
     - 0
     - 6,465 um2
     - ``slice_signoff_first.rst``, ``slice_signoff_report.rst``
   * - top, on the routed slice views
     - detailed placement
     - -24.2 ps
     - -81 ps
     - not read
     - 0
     - not reached
     - 2,757 um2
     - ``top_first_placement.rst``
   * - top, 88d67f6
     - sign-off stopped at 26 minutes, hold -3.3 ps at FF, VSS drop 2.51%
     - not read
     - not read
     - -3.3 ps
     - 0.3% of the die
     - 427
     - not read
     - ``top_signoff_first.rst``
   * - top, 1ac003d
     - sign-off of timing, layout and LVS: router markers and shorts at the
       slice pins
     - +15.9 ps
     - 0
     - +5.1 ps
     - 0.3% of the die
     - 422
     - 3,942 um2
     - ``top_first_route.rst``, ``top_signoff_first.rst``
   * - top, 8d9920c to 7cd1b78, trial abstracts
     - detailed route and a router check of one media band
     - not read
     - not read
     - not read
     - not read
     - 394 markers, then 0
     - 3,884 um2
     - ``top_second_route.rst``
   * - slice, 8e12cbb (RTL 72cc113), clean checkout
     - sign-off, every check passed, recorded
     - +29.0 ps
     - 0
     - +1.6 ps
     - not read
     - 0
     - 6,466 um2
     - ``slice_signoff_report.rst``, ``signoff_both_levels.rst``
   * - top, c4fcd0b, clean checkout
     - sign-off, every check passed, recorded
     - +51.8 ps
     - 0
     - +8.4 ps
     - not read
     - 0
     - 3,919 um2
     - ``top_second_route.rst``, ``signoff_both_levels.rst``
   * - slice, f58a33f, port budgets from the routed top
     - sign-off of slack and constraints only
     - +21.4 ps
     - 0
     - +0.9 ps
     - 40 tracks
     - 0
     - 6,458 um2
     - ``port_budgets.rst``
   * - slice, b769146, scan chains along the clock tree's leaves
     - sign-off of slack, clocks and slew only
     - +21.8 ps
     - 0
     - +6.0 ps
     - not read
     - not run
     - not read
     - ``hold_repair_causes.rst``
   * - slice, 2241117, clean checkout
     - sign-off, every check passed, recorded
     - +10.8 ps
     - 0
     - +6.7 ps
     - not read
     - 0
     - 6,018 um2
     - ``signoff_closure.rst``, ``hold_repair_causes.rst``, ``port_budgets.rst``, ``sustained_power.rst``
   * - top, 2241117, clean checkout
     - sign-off, every check passed, recorded
     - +23.4 ps
     - 0
     - +8.7 ps
     - not read
     - 0
     - 3,513 um2
     - ``signoff_closure.rst``, ``hold_repair_causes.rst``, ``sustained_power.rst``, ``top_spine_markers.rst``
   * - final slice, ECO of b7ee6ad
     - sign-off, every check passed, recorded
     - +7.5 ps
     - 0
     - +9.8 ps
     - not read
     - 0
     - 6,699 um2
     - ``final_eco.rst``
   * - all four configurations, b489b46, clean checkout (``make signoff``)
     - sign-off of both levels of both revisions, recorded; the final top's
       routing check timed out in that run and passed in its second; then
       ``--release`` on all four configurations (release 1.0)
     - as the rows above; final top +18.8 ps
     - 0
     - as above; final top +12.2 ps
     - not read
     - 0
     - final top 3,540 um2
     - ``release_1_0.rst``
   * - final slice and top, cc9949b, clean checkout
     - sign-off of both final levels, recorded, with the port nets held on
       their base wires; both slices of ``make signoff`` signed off
     - slice +6.8 ps, top +21.1 ps
     - 0
     - slice +11.9 ps, top +12.2 ps
     - not read
     - 0
     - slice 6,712 um2, top 3,540 um2
     - ``final_pins.rst``, ``mutant_survivors.rst``
   * - all four configurations, f3e7262, worktree with an empty build
     - the RTL mends of 4199631 laid out again at every level, and sign-off
       of all four, recorded
     - slice +9.9 ps, top +44.4 ps; final slice +10.7 ps, final top +44.4 ps
     - 0
     - slice +1.2 ps, top +9.3 ps; final slice +11.2 ps, final top +10.7 ps
     - not read
     - 0
     - slice 6,068 um2, final slice 6,757 um2
     - ``rtl_mends.rst``
   * - slice, 65a55da, clean checkout (``make signoff``, stopped)
     - sign-off of the layout of the mend of ca81bad: slack and design
       failed
     - -1.7 ps
     - -3.4 ps
     - -1.3 ps
     - not read
     - 0
     - 6,078 um2
     - ``fill_merge_mend.rst``
   * - all four configurations, cac907c, clean checkout (``make signoff``)
     - the mend of ca81bad laid out again at every level, with the base
       slice's routed repair stage, and sign-off of all four, recorded
     - slice +10.7 ps, top +27.0 ps; final slice +3.6 ps, final top +21.3 ps
     - 0
     - slice +10.1 ps, top +9.8 ps; final slice +11.9 ps, final top +11.8 ps
     - not read
     - 0
     - slice 6,078 um2, final slice 6,729 um2, top 3,425 um2, final top
       3,472 um2
     - ``fill_merge_mend.rst``

The slice's own table of every run is ``slice_runs.rst``. The pictures
``media_slice_routed.png`` and ``media_top_routed.png`` were drawn by
``make slice-picture-routed`` and ``make top-picture-routed``, and
``media_slice_final_routed.png`` and ``media_top_final_routed.png`` by
``make final-slice-picture`` and ``make final-top-picture``, all from the
layouts of cac907c (last row above; drawn from a build whose routed DEF
files are byte for byte those of the recorded run). ``signoff.csv`` is written by
``signoff run --record``. The project's own checks are recorded in
``checks_first.rst`` and, for the signed-off layouts, in
``signoff_both_levels.rst``, ``signoff_closure.rst`` and ``release_1_0.rst``.
The final top bench's run over every region size, added after the recorded
run of release 1.0, and its mutant run are in ``final_top_sizes.rst``. The
tests of the mutants that survived release 1.0 are in
``mutant_survivors.rst``, and the final slice whose abstract equals
``base`` at every pin in ``final_pins.rst``. The five RTL mends of 4199631,
their bench runs and the layouts of both revisions made again from them are
in ``rtl_mends.rst``. The mend of ca81bad, its bench runs, the base slice's routed
repair stage and the ``make signoff`` of cac907c are in
``fill_merge_mend.rst``.
