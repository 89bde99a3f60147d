Release 1.0: both revisions from one clean checkout
===================================================

The sign-off run
----------------

Every level of both revisions was built and signed off in one run from a
clean checkout of b489b46, with ``build/`` a link to an empty folder:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8

The command builds the base slice, its views and the base top, and then runs
two lanes side by side: ``base`` (slice, top, own checks) and ``final``
(the ECO of the slice and its sign-off, the top's ECO and its sign-off, own
checks). The layout stages ran at 8 threads and the slice ECO's placement and
routing at 6, the counts of the recorded layouts.

.. code-block:: text

   SIGNOFF PASS media_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS media_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS media_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL media_top-final (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, faults, record

The layouts that it built are those of the earlier records: the routed
``base`` slice's DEF and the slice ECO's first stage equal, byte for byte,
those of the recorded 2241117 build and of the signed-off ECO of b7ee6ad, and
the figures that the three earlier configurations wrote to ``signoff.csv``
equal their committed rows.

The final top's routing check failed on a time-out, not on a finding:

.. code-block:: text

   error rules openroad had not finished after 30 minutes (patience = 3 triples every time-out)
   pass opens 0 of 31138 signal nets open
   pass shorts 0 shorts

The check splits the die into strips and runs the router's checker on each
in turn, each under the time-out. Its third strip stopped while the base top's
sign-off, the final slice's release run and the final top's hand-off views
(8 threads) ran beside it; the same strip of the base top had taken 22 minutes
in its own run of the command. The final top was then signed off again on the
same build, with the two lanes' own checks beside it, the base top's release
run for its first half hour (then stopped), and a dry run of the landing
checks on four cores at the lowest priority:

.. code-block:: sh

   signoff run signoff/media_top_final.toml -j 8 --record --out build/final_top_signoff_rerun

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7133 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS media_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal those of the first run: setup +18.8 ps at SS, hold
+12.2 ps at FF, IR drop 1.34% (VDD) and 1.21% (VSS), 394.0 mW on the
sustained workload, 9,923 logic and 27,212 placed cells, frozen against the
routed ``base`` top with 446 cells added and none moved or removed (1,228
nets rerouted), levels on the final slice's PASS, the latency goal at 13 of
13, coverage 99.5% and 98.2%, mutants 27 of 30 and 18 of 20, LVS, and DRC
clean in 363 of the die's 1,815 windows. Its routing strips took 20 to 25
minutes each.

Its folder then took the place of ``build/final_top_signoff``, and
``make handoff`` on that build wrote the four folders of
``build/handoff`` (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC
of both modes and the sign-off summary, 12 files each), each summary saying
PASS.

The release bars
----------------

``signoff run --release`` cannot record (a release compares its figures with
the record), so it ran after the recorded run on the same build, with
``--out build/release/NAME`` (``make release`` does the same). The slices ran
one at a time in each lane; the two tops ran one after the other, since the
routing check's strips each take 20 to 25 minutes of a 30-minute time-out:

.. code-block:: sh

   signoff run signoff/media_top.toml -j 8 --release --out build/release/media_top
   signoff run signoff/media_top_final.toml -j 8 --release --out build/release/media_top_final

.. code-block:: text

   SIGNOFF PASS media_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS media_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS media_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS media_top-final: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed in all four (the figures within 2% of the record;
23 of 23 items at each top). The base top's run took 2 hours 3 minutes
(routing 6,368 s, drc 6,315 s) and gave setup +23.4 ps, hold +8.7 ps and
384.7 mW, the recorded figures. The final top's, started when the base
top's had ended, took 2 hours 5 minutes (routing 7,468 s, drc 6,245 s) and
gave setup +18.8 ps, hold +12.2 ps and 394.0 mW, its recorded figures, with
its goals met (table-hit latency 13 of 13, die area at most the recorded).
The routing strips of the two tops took 9 to 22 minutes each, by their logs'
times. Both ran in the checkout of b489b46 that holds the build.

Beside the base top's run, a dry run of the landing checks of 481cfb1 ran on
four cores at the lowest priority (21 of 21 passed), and the final top's
mutant run of ``final_top_sizes.rst`` on two; beside the final top's, that
record's coverage run on two, and a dry run of the landing checks of 3fb4108
on four (22 of 22 passed, 79 minutes).

At a release, mutants and coverage count the design's own bench only, without
the extra benches. The figures of the recorded runs by the design's own bench
alone:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines, branches
     - Mutants, all and control
   * - ``media_slice``
     - 99.8%, 99.4%
     - 93.3%, 95.0%
   * - ``media_top``
     - 99.6%, 98.4%
     - 96.7%, 85.0%
   * - ``media_slice-final``
     - 100.0%, 99.6%
     - 90.0%, 95.0%
   * - ``media_top-final``
     - 99.5%, 98.2%
     - 90.0%, 90.0%

The bars are 90% of lines and branches, and 85% and 70% of the mutants.

The project's own checks
------------------------

``make checks`` and ``make checks-final`` ran in their lanes of the same
command, after the sign-off runs of their revision. The final lane's flat
timing read the netlist and parasitics of the final top's first run, which
are those of the same layout.

.. list-table::
   :header-rows: 1

   * - Check
     - ``base``
     - ``final``
   * - Four-state after reset, slice and top
     - pass
     - pass
   * - Scan shift through every chain at 5.0 ns
     - pass: slice 7,803 and 2,519 flops; top 17 chains
     - pass: slice 8,406 and 2,519 flops; top 17 chains, 91,544 flops
   * - Flat timing, func at SS
     - setup +26.9 ps, hold +19.2 ps
     - setup +17.8 ps, hold +28.6 ps
   * - Flat timing, func at FF
     - hold +5.2 ps
     - hold +9.8 ps
   * - Flat timing, shift at SS
     - setup +808.3 ps, hold +29.4 ps
     - setup +808.4 ps, hold +32.3 ps
   * - Flat timing, shift at FF
     - hold +9.1 ps
     - hold +12.2 ps
   * - Targets
     - 0 failed (see below)
     - 0 failed: utilization 54.7% (at most 56%), SLVT 7.0% and 2.1%, 763
       pins placed as listed, keep-out 8.06% and clear, channels 10.368 um,
       latency 13 of 13, IR drop 0.39% and 1.34%, 1.73% together
   * - Slice pins identical in both revisions' LEF
     -
     - fails: 765 pins compared, 54 differences (the pins' stubs)
   * - Frozen exceptions as the ECO gives them
     -
     - pass: 257 removed base cells, 721 new cells on the clock tree, 7 base
       registers on another clock net

``make checks-final`` stops at its first failure, so its last check (the
frozen exceptions) was run by itself after it, on the same build. The base
targets check passed in the command, but read its table-hit latency from
whichever top bench log in ``build/`` was newest, which at that time was the
base top's; its pattern would also have taken the final top's (13 cycles,
against the base bound of 9). The pattern now names the base top's runs only,
and the check run again with those gave 0 failed: utilization 50.9%, SLVT
4.5% and 2.1%, 763 pins, keep-out 8.06% and clear, channels 10.368 um,
latency 9 of 9, IR drop 0.37% and 1.31%, 1.68% together.
