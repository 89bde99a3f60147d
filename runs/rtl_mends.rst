RTL mends of both revisions and the new layouts
===============================================

Five defects of the RTL, each present in both revisions, were mended at
4199631. Each has a bench run, driven at the ports, that fails on the RTL
before the mend and passes after it, in both revisions and in both
simulators. Since the mends change both levels of both revisions, every
level was laid out again by the same flows, and the slice ECO needed four
changes on the new base slice.

Defects and mends
-----------------

Poisoned lines. The read-modify-write engine encoded every word of a block
write afresh from the slot, so a line that had entered the slot with an
uncorrectable word (a fill, a line read into an open block or a gap move's
read) went back to media as clean codewords of the damaged data, and later
reads returned it with status 0. The order unit now also keeps the error of
a move read per line, and the engine sends each word of such a line with
``p0`` and ``p1`` changed by 0x01 and 0xFF (Interface chapter, section
(144,128) code).

Credits at the reset edge. The top's completion credit count was reset by
the output of the reset synchronizer, which holds the top in reset for two
edges after ``core_rst_n`` rises, so a credit given at those edges was lost
and a host that keeps one completion outstanding could stop. The credits of
those two edges are kept in two plain registers and added in the first cycle
out of reset. The other inputs without a ready were read for the same cause:
the slices' request credits and completion requests come only after the
table sweep, and the media device sends nothing unasked.

Cut frames. The inbound frame's error bits were cleared only by its last
beat, so after a media reset the frame, received again from its first beat,
kept the errors of the first copy. They now start again at each frame's first
beat, which also covers beats of the cut frame still in the decode stages.

Lookups behind ``TABLE_BASE``. In the cycle in which a new ``TABLE_BASE``
took effect, the request in the table cache's read stage entered the lookup
register as a forced miss, so its table read ran during the sweep and its fill
was lost. The read stage now holds in that cycle and reads its set again
after the sweep.

Gap-move asks. Each region kept one bit for a move asked for, and an ask that
came while the bit was set was dropped. With one move engine and a move
taking two media latencies, sustained writes lost moves. New writes now wait
in the request queue while a region whose move has not started has counted
61 more writes (two writes can still be on their way to the count).

.. list-table:: The bench runs, before and after the mends
   :header-rows: 1

   * - Run
     - On the RTL before 4199631
     - After
   * - slice ``poisoned_line``
     - block written back after its fill with syndrome 0000 where ff01 was
       expected; later read status 0, expected 1; ``ERR_UNCORRECTED`` grew by
       0, expected 4
     - pass
   * - slice ``cut_read_error``
     - status 1, expected 0, on both line reads
     - pass
   * - slice and top ``table_base_sweep``
     - two table reads of one entry, expected one; ``TABLE_MISSES`` 3, 5 and 7
       where 2, 4 and 6 were expected (top: 2 for 1)
     - pass
   * - slice ``move_backlog``
     - ``GAP_MOVES`` 30 for 32 asked, gap pointer two behind
     - pass
   * - top ``credit_after_reset``
     - no completion of a ``TOP_ID`` read within 100 cycles after one credit
       given at the first edge after the reset
     - pass

The figures before are from the simulator's runs of the benches at the
commit that added them, on the RTL before the mends; after, from
``make bench-slice``, ``make bench-top`` and their final forms at 4199631 and
later.

Slice ECO on the new base slice
-------------------------------

The base slice and top were laid out by the base flow without change. The
ECO of revision ``final`` stopped or missed on the new base slice four
times, each mended in its stages:

* 17 numbered gates of the final netlist took the names of base gates that
  the ECO removes, passed for those base cells and stayed locked off the site
  grid (DPL-0033). The numbered gates of the final netlist now get the prefix
  ``eco``.
* The new key registers lie spread over 55 by 48 um, and their gates' trees
  came out 170 ps below the branch, later than any base tree net could make
  up. The branch now hangs on the earliest base net (the clock root) when none
  is early enough, and the new registers come about 23 ps late. The key
  gates' enables, launched by base registers, then missed by up to 15.8 ps,
  and repair's skew step now treats a new gate that misses as it treats a
  register.
* Repair legalised three new key flops under port wires, which shorted into
  them once the held stage gave the port nets their base wires back. The
  port-wire blockages now stand while repair runs.
* The move engine's key register missed by 33.7 ps after repair's first
  round, which sizing in place could not mend, and one skew buffer left it at
  -12.3 ps. The skew step now uses up to three buffers by the size of the
  miss; with two, the flow's worst setup slack was +1.4 ps. A leaf buffer left
  without registers by the split step is removed.

.. list-table:: The final slice by the flow's timer and by sign-off (slack, SS)
   :header-rows: 1

   * - ECO stages
     - Flow after repair
     - Sign-off setup
     - Top's view
   * - Earliest branch, one skew buffer for registers
     - -8.1 ps (key gate enable)
     - +1.2 ps
     - ``min_period`` at each slice's clock pin missed by 8.1 ps
   * - Gates skewed too, one buffer
     - -12.3 ps (move key)
     - -5.8 ps
     - not run
   * - Gates skewed too, up to three buffers
     - +1.4 ps
     - +10.7 ps (hold +11.2 ps)
     - met

Sign-off of the new layouts
---------------------------

Every level of both revisions was built at f3e7262 in a worktree whose
``build/`` started empty, and signed off with ``--record``; the project's own
checks of both revisions ran on the same build (``make checks``,
``make checks-final``, both passing, the pin check included: 0 of 765 pins
differing).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Run time
   * - ``media_slice``
     - ``SIGNOFF PASS``, 28 checks
     - +9.9 ps
     - +1.2 ps
     - 23 min
   * - ``media_slice-final``
     - ``SIGNOFF PASS``, 29 checks
     - +10.7 ps
     - +11.2 ps
     - 25 min
   * - ``media_top``
     - ``SIGNOFF PASS``, 29 checks
     - +44.4 ps
     - +9.3 ps
     - 74 min
   * - ``media_top-final``
     - ``SIGNOFF PASS``, 30 checks
     - +44.4 ps
     - +10.7 ps
     - 80 min

The two slices' runs went side by side, then the two tops' runs, with nothing
else beside them; both routing checks of the tops passed. From the final
top's run::

    frozen pins 0 changes
    frozen placement 0 changes
    frozen clock_tree 0 changes
    SIGNOFF PASS media_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record

The final top's repair added no cell on the new final slices (446 in release
1.0, 449 at cc9949b), and 26 nets were routed again. The base slice's hold
slack fell from +6.7 ps to +1.2 ps; its worst path is now a request slot
register into the slot buffer's write data, whose SRAM timing is an estimate
from a typical-only view, and flat timing reads the same +1.2 ps. At both
tops the write hold of slice 2's gap-move engine stuck low survived the top
bench in the mutant check of these runs; the slice bench catches it. The top
bench has since gained the run ``move_backlog`` (4573477, see below). No DRC seed beyond
the default draw, no whole ``make signoff``, ``make release`` or
``make handoff`` ran on these layouts.

Top bench run move_backlog
--------------------------

The top bench's earlier runs never wrote one region faster than its gap
moves could run, so a lost move went unseen at the top. In ``move_backlog``
each slice in turn takes 1,024 whole-block writes to 16 blocks of region 1,
whose table entries share one cached table line, while its media device
answers 300 cycles late; afterwards every region's start and gap pointers and
every slice's ``GAP_MOVES`` are compared with the bench's model, and 200
lines are read back. A first form, with the blocks' table entries spread over
eight table lines, missed the table cache on every block write, took one
block per media latency and passed with the hold stuck low too. Runs in the
simulator at 4573477 (``make bench-top`` and ``make bench-top-final`` with
only this run):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - RTL of 4573477, base and final
     - pass (about 14,200 cycles for each slice's writes)
   * - a copy with ``assign hold_writes = 1'b0;`` in every slice's
       ``start_gap``
     - fail: slice 0 region 1 after 1,024 writes, gap 241 where 240 was
       expected

``signoff run signoff/media_top.toml --only bench,mutants`` at 4573477: the
bench check passed 23 of 23 entries in Verilator (the run is joined to the
``interleave`` entry of both tops' benches), and the mutant check passed:
30 of 30 caught in the whole draw and 19 of 20 in the control draw. The
hold stuck low (mutant 91, ``u_slice2.u_start_gap.hold_writes``) was caught
by the entry ``test=interleave+move_backlog``. The one survivor, mutant 92,
holds ``phys_valid[3]`` of slice 0's order unit at 1 in the victim choice: the
choice of an entry whose address is written one cycle after its allocation,
stated as free in the specification (section Choices seen only as order or
timing). This run is not recorded in ``runs/signoff.csv``.
