Revision final: the top bench over every region size
====================================================

Two mutants of the final top survived the recorded sign-off run of release
1.0 (``release_1_0.rst``): bit 3 of one term of the region-size width function
in slice 5 (mutant 5) and bit 7 of one region's second round key in slice 4
(mutant 21). The top bench's table gives every region 256 blocks (one of
them 4), so the width never reached the sizes where those bits count: bit 7
of ``K2`` acts only from a width of 15 (Interface chapter, section
Randomizer).

The top bench of revision ``final`` has a run ``+test=sizes`` (in
``eco/tb/final.patch``): in every slice, one region at a time takes each size
from 1 to 2^27 blocks under random keys, a read of a block whose table offset
lies in the region goes to each slice, and its media block is compared with
the reference model's; the region then takes its start-up size and keys back,
and reads of every main region check data and media blocks as before. It is
an ``[[extra_bench]]`` of ``signoff/media_top_final.toml``, as ``+test=keys``
is, and one of ``make bench-top-final``'s runs.

Runs, on the tree of the commit that adds this record:

.. code-block:: text

   make bench-top-final FINAL_TOP_RUNS=test=sizes
   test=sizes: pass (5 s)

   signoff run signoff/media_top_final.toml --only bench -j 2
   PASS  bench        23 of 23 items passed, 131 s

   signoff run signoff/media_top_final.toml --only mutants -j 2
   PASS  mutants      2 of 2 items passed, 1706 s
         note: survivor 27 (all): .../rtl/common/sram_256x128.sv:14: u_slice7.u_rmw_engine.u_buffer.enable stuck at 1 in 'enable & ~test_mode', ...
         note: survivor 100 (control): .../rtl/slice/order_unit.sv:333: '~busy[e]' stuck at 1 in 'state[e][OPEN] & ~busy[e]', ...
         note: survivor 107 (control): .../rtl/slice/order_unit.sv:333: '~busy[e]' stuck at 1, ...

Mutants 29 of 30 (96.7%) and 18 of 20 of the control draw (90.0%), against
27 of 30 and 18 of 20 in the recorded run; mutants 5 and 21 now fail
``+test=sizes`` on a media block (slice 5, a region of one block: block
``100505b3`` for ``10050500``; slice 4: ``200474fd`` for ``2004b4fd``). The
design's own bench alone, which binds at a release, still gives 90.0% and
90.0%, since extra benches do not count there.

Before it was added, ``+test=sizes`` was run against three hand-made faults
in a copy of the final RTL (``FINAL_RTL`` pointed at it): bit 7 of region 3's
second round key inverted, the width of a 4,096-block region read as 4, and
bit 3 set in the width of every size without bit 20. It failed on each, on a
media block, and ``+test=keys`` passed on each.

Coverage with it (``signoff run signoff/media_top_final.toml --only coverage
-j 2``, 525 s): lines 99.5% (1,277 of 1,284) and branches 98.2% (590 of 601),
as in the recorded run, since the new run reaches no line that the others
had left.

This run came after the recorded run of release 1.0, so ``runs/signoff.csv``
still holds that run's figures for ``media_top-final`` (27 of 30); no
recorded run has counted the new case yet. Not run with it: the rest of the
sign-off run. The landing checks run ``+test=keys`` and ``+test=sizes`` in
the four-state simulator (``make bench-top-final``), since sign-off's function
check in them runs the design's own bench only.
