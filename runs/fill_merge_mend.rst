Poison of a fill that ends as a write merges, and the new layouts
=================================================================

The RTL of both revisions was mended at ca81bad for one more case of the
poisoned-line rule (Interface chapter, section (144,128) code). The mend
changes both levels of both revisions, so every level was laid out again
by the same flows, with one new stage in the base slice's flow, and all
four configurations were signed off again from a clean checkout by one
``make signoff``.

Defect and mend
---------------

The order unit updates an entry's per-line poison bits in one if/else
chain in which a write that merges into the entry came before the end of a
fill, and a write may merge into an entry that is filling. When the merge
and the fill's last beat fell in one cycle, the fill's uncorrectable lines
(``data_error & ~present``) were dropped, while ``present`` took both
events. The block was then written back with clean codewords over the
damaged word, and a later read of that line completed with status 0. The
merge branch now takes the fill's lines as well and then clears the merged
line.

The rest of the entry's per-line and per-entry state was read for two events
of one cycle of which one is lost:

* ``written`` is cleared only by a write status, which comes in
  ``WRITEBACK`` or ``MOVE_WRITE``, where no write merges.
* ``present`` is an OR of all its events.
* A merge cannot meet the data of a line read: ``merge_ok`` needs
  ``read_count`` at 0, and a line read holds it above 0 until its
  completion is sent, after its data.
* A line read, a fill and a move read end by one data kind each.
* ``state``, ``cmd_map``, ``cmd_pending``, ``cmd_out``, ``evict``,
  ``phys_valid`` and ``expired`` take events that their states keep apart,
  or, for ``expired``, a touch that restarts the idle time on purpose.

Bench runs
----------

``fill_merge_poison`` was added to both benches. In the slice bench,
``IDLE_LIMIT`` is 0 and line 3 of a block of a one-block region holds an
uncorrectable word in media. A write of line 2 opens the entry and starts
the fill at once. A write of line 1 follows after 16 to 64 idle cycles, one
at a time, at media latencies 1 to 6: the fill's end moves with the phase
of the media clock, and a first form at latency 1 alone, with the delay
swept from 0 to 160, never met it. Each round flushes, checks the poison
syndrome in line 3's four words, reads line 3 (status 1, ``ERR_UNCORRECTED``
grown by 4) and writes line 3 to clear it. In the top bench, slice 0 runs
the same sweep; the media device puts two symbol errors into the fill's
first word (word 0 of line 0), line 0 must read with status 1 and the word
as read, and writes to another block of the region carry its write count
past each gap move, so that no move's read takes the error.

Runs in the simulator (``make bench-slice``, ``make bench-slice-final``,
``make bench-top``, ``make bench-top-final`` with this run alone):

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL before ca81bad
     - After
   * - slice, base
     - fail in 7 of 294 rounds, one or two at each latency (second write
       37, 38, 40, 42, 42, 43 and 44 idle cycles after the first at
       latencies 1 to 6): line 3 written back with syndrome 0000 where ff01
       was expected, read with status 0
     - pass
   * - slice, final
     - fail in 8 of 294 rounds (39 to 47 idle cycles)
     - pass
   * - top, base
     - fail at cycle 6,468: the read of line 0 completed with status 0,
       expected 1
     - pass, 89,517 cycles
   * - top, final
     - fail at cycle 7,538, the same way
     - pass, 91,778 cycles

Sign-off's design check allows at most 12 bench runs per configuration, so
the run is joined to ``region_size`` in both slices' benches and to
``errors`` in both tops' (9b80d1d); each joined form passes on the mended RTL
and fails on the RTL before it, in the simulator. With the mend, every other
run of both slice benches, both top benches and the hazard bench passed in
the simulator.

New layouts
-----------

A first ``make signoff`` from a clean checkout of 527dbb2 was stopped after
15 minutes, to take in the top bench's run. The next, from a clean checkout
of 65a55da (before the two changes below), signed off neither slice:

* design, in all three configurations that reached it: 13 bench runs, at
  most 12 (mended by the join above);
* the base slice's slack: setup -1.7 ps at SS from ``req_data[65]`` into
  the request slots (3 endpoints), hold -1.3 ps at FF from a request slot
  register into the slot buffer's write data ``wd_in[67]``;
* the final slice's frozen check: the list of exceptions named removed
  cells of the earlier base netlist (316 names matched nothing).

The tops' runs of that ``make signoff`` were stopped.

The base slice's repair at global route works on estimated wires. The hold
path into the slot buffer runs from a slot register to an SRAM whose clock
is balanced by a buffer of its own, 42 ps at FF as routed, and routed wires
took the 10 ps that the repair had aimed for. The flow therefore gained
stage ``5_3_repair`` (03d2a1c, ``tools/slice_route_repair.tcl``): setup and
hold repair on parasitics extracted from the routed wires, aimed at 0 ps of
setup and the flow's 10 ps of hold, before the fillers. On the routed slice
its extraction read setup -11.8 ps on the same input path and hold +2.6 ps
on the same SRAM path, where sign-off read -1.7 and -1.3 ps. It sized one cell
up for setup and, for hold, sized 101 cells and inserted 535 hold buffers
(0.3% more cell area), and then read setup +0.5 ps and hold +11.6 ps. The final slice's exceptions were then written again by ``make
final-slice-frozen-except`` (cac907c: 281 removed base cells, 777 new cells
on the clock tree, 5 base registers on another clock net).

``signoff run --only slack,electrical`` (and ``frozen`` for the final
levels) on these layouts, built at 8 threads as ``make signoff`` builds
them:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Other
   * - slice
     - +10.7 ps
     - +10.1 ps
     - electrical 13 of 13
   * - final slice
     - +3.6 ps
     - +11.9 ps
     - frozen 6 of 6
   * - top
     - +27.0 ps
     - +9.8 ps
     - electrical 13 of 13
   * - final top
     - +21.3 ps
     - +11.8 ps
     - frozen 5 of 5; its ECO added 793 repair cells, 790 of them hold
       buffers, for one endpoint at +8.7 ps against the 10 ps aim

A second ``make signoff`` from a clean checkout of cac907c was stopped
after 12 minutes: a lane of the stopped run of 65a55da had lived on and
wrote its final top's failure and a run of ``make checks-final`` into the
new, empty build. Its processes were ended, the build was emptied again and
``make signoff`` started anew.

The recorded run
----------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of cac907c
in a worktree of its own, ``build/`` a link to an empty folder, from
22:15 to 01:11 UTC: the base slice, its views and the base top in
2 minutes; the two slices' sign-off runs side by side (13 and 16 minutes);
the base top's run (60 minutes, 22:30 to 23:30) and then the final top's
(68 minutes, 23:30 to 00:38), under the lock; ``make checks`` after the
base top and ``make checks-final`` after the final top (33 minutes). It
ended with every step passed and no entry in ``build/signoff.failed``.
Nothing else ran
beside the tops but a dry run of the landing checks of baed026 (22 of 22
passed) at the lowest priority on four cores. Excerpts of the runs' last
lines:

.. code-block:: text

   SIGNOFF PASS media_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS media_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS media_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS media_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  routing      6 of 6 items passed, 3600 s      (media_top)
   PASS  routing      6 of 6 items passed, 4026 s      (media_top-final)
   flat timing func SS setup: worst slack 26.6 ps, 0 endpoints below zero, 8 media_slice copies
   flat timing func FF hold: worst slack 8.5 ps, 0 endpoints below zero, 8 media_slice copies
   ok   IR drop of both levels together 1.72%, at most 3.0%
   targets: 0 failed
   flat timing func SS setup: worst slack 10.0 ps, 0 endpoints below zero, 8 media_slice copies   (final)
   flat timing func FF hold: worst slack 11.8 ps, 0 endpoints below zero, 8 media_slice copies    (final)
   ok   starting utilization of the slice (final) 54.9%: 5952 um2 of cells over 10833 um2, target 0.0% to 56.0%
   ok   IR drop of both levels together 1.75%, at most 3.0%                                        (final)
   lef pins: 765 pins compared, 0 differences
   frozen_except: 281 removed base cells, 777 new cells on the clock tree, 5 base registers on another clock net

.. list-table:: Figures of the recorded run (``runs/signoff.csv``)
   :header-rows: 1

   * - Figure
     - Slice
     - Final slice
     - Top
     - Final top
   * - Setup at SS
     - +10.7 ps
     - +3.6 ps
     - +27.0 ps
     - +21.3 ps
   * - Hold at FF
     - +10.1 ps
     - +11.9 ps
     - +9.8 ps
     - +11.8 ps
   * - Power on the sustained workload
     - 46.3 mW
     - 47.3 mW
     - 384.2 mW
     - 392.7 mW
   * - Logic and placed cells
     - 26,230 and 31,298
     - 28,434 and 36,475
     - 9,882 and 26,471
     - 9,882 and 27,264
   * - Coverage, lines and branches
     - 99.8%, 99.6%
     - 100.0%, 99.8%
     - 99.6%, 98.6%
     - 99.5%, 98.5%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - Frozen check
     - not applicable
     - 5,458 added, 281 removed, none moved or resized
     - not applicable
     - 793 added, none removed, moved or resized; 1,613 nets routed again

The mutants that survive are those stated as free in the specification
(``mutant_survivors.rst``): the completion rotation and the block write
taken while a line intake of its entry is pending in both slices, and the
victim choice (``phys_valid[3]`` of slice 0 stuck at 1, control) at the base
top. The base top's mutant check caught the gap-move write hold stuck low
with the run ``move_backlog``. The top bench's runs took 42 s in
sign-off's simulator, over the 40 s after which it notes that gate-level
simulation and mutants run slowly; the tops' mutant checks took 41 and 53
minutes. Every level's DRC draw was the default one; no other seed ran.
