Mutant survivors of release 1.0
===============================

The mutant checks of the four sign-off configurations were run again on the
benches of release 1.0 (commit 3831088), each as

.. code-block:: sh

   signoff run signoff/CONFIG.toml --only design,bench,mutants -j 3 --out build/mut_CONFIG

with ``make final-rtl final-tb`` first for the two configurations of revision
``final``. They left these survivors:

.. code-block:: text

   media_slice        survivor 16 (all): rtl/common/sram_256x128.sv:14: '~test_mode' stuck at 1 in 'enable & ~test_mode'
                      survivor 25 (all): rtl/slice/cpl_out.sv:210: 'CPL_BITS'(s) >= rotate' inverted in 'ready[s] && (CPL_BITS'(s) >= rotate)'
                      survivor 107 (control): rtl/slice/order_unit.sv:615: '~intake_busy[e]' stuck at 1, in the logic of u_order_unit.write_ready
   media_slice-final  survivors 18, 25 and 107, the same three (order_unit.sv:621)
   media_top          survivor 26 (all): rtl/common/sram_256x128.sv:14: u_slice7.u_rmw_engine.u_buffer.enable stuck at 1 in 'enable & ~test_mode'
                      survivor 91 (control): rtl/slice/order_unit.sv:331: u_slice0.u_order_unit.phys_valid[3] stuck at 1 in 'state[e][OPEN] & ~busy[e] & phys_valid[e]'
                      survivors 101 and 108 (control): rtl/slice/order_unit.sv:331: '~busy[e]' stuck at 1, in u_slice7 and u_slice1
   media_top-final    survivor 27 (all): the buffer's enable stuck at 1, in u_slice7
                      survivors 100 and 107 (control): order_unit.sv:333: '~busy[e]' stuck at 1, in u_slice7 and u_slice1

Buffer written in test mode
---------------------------

Survivors 16 and 18 let the read-modify-write buffer be written while
``test_mode`` is high. The slice testbench's ``+test=config`` now ends with a
write to an open block whose line intake runs with ``test_mode`` high, and
checks that a later read and the flush find the line written before it, as
the Specification chapter states (section Clocks, resets and modes).
``test_mode`` rises three cycles after the write is sent, once its table read
is in the lookup register, because a lookup with the table SRAMs held idle
returns unknown data and the four-state simulator carries it into the
decision. On the mutant:

.. code-block:: text

   BENCH FAIL at 4375.2 ns: tag 0180 read of 0000300ad: data
   BENCH FAIL at 4514.4 ns: after a write taken in test mode: media block 00001005 (region 0 offset 5) line 1 holds

Victim of a full pending table
------------------------------

Survivors 101 and 108 of the base top and 100 and 107 of the final top let
one entry of one slice (entry 8 of slice 7 for survivor 101, by the mutated
netlist) be chosen for write-back while a media command of its own is in
flight. Its write-back then waits for that command, so data and order hold
and only the choice of block changes. The Interface chapter named the
lowest-numbered open block, which the RTL passes over while that block has a
command in flight, so the rule is now stated exactly: the lowest-numbered open block with no media command in
flight, and with every open block waiting, the one whose line read ends
first. Both benches test it in their ``+test=ordering`` run with every entry
holding an open block, once with entry 0 waiting for a line read (entry 1's
block must be filled first) and once with every entry waiting, in entry order
(entry 0's block first). The top runs both cases in all eight slices. A first
form tested only entry 0 of slice 3 and passed on survivors 101 and 108. On
survivor 101 now:

.. code-block:: text

   BENCH FAIL test=ordering ... slice 7: a read into a full table with 10 entries waiting for line reads filled media block ffffffd3 first, expected 300707ec

Copies of the base and final RTL with the ``~busy[e]`` term removed at every
entry, or at entry 8 alone (and in ``base`` at entry 3 alone), fail the slice
testbench with this check alone.

Survivor 91 lets an entry that a write allocated in the cycle before, and
whose media address is written one cycle later, be taken in ``base``. Its
write-back trigger still waits for the address, so that block is written
back with its own address. Only the choice of block changes, within one
cycle, and the Specification chapter now states that choice as free (section
Choices seen only as order or timing).

Choices stated as free
----------------------

Survivor 25 turns the completion rotation of ``cpl_out`` into a fixed
priority, lowest ready slot first. Completion order is free at the spine and
at the host, and every completion still leaves once the traffic pauses. A
test would need a bound on how long a ready completion may wait behind later
ones, which the Interface chapter does not give, so none was added.

Survivor 107 of both slices lets the command scheduler take a block write
while a line intake of its entry is pending. The buffer port grants intake
ahead of write-back reads, so every data word of the frame is read after the
intake has ended, and only the header can reach the media port earlier. The
assertion ``write_after_intake`` keeps the rule in every simulation of the
RTL, but mutants run without assertions.

Survivors 26 and 27 hold the buffer's enable high outside test mode. The
extra reads in idle cycles reach no output, since read data is taken only in
the cycle after a granted read, so the enable saves power only. The mutant
check's analysis, which sets such mutants aside in the slice, did not finish
at the top.

Runs moved into the designs' own benches
----------------------------------------

A bench has twelve runs at most, so both benches now run tests joined by
``+`` in turn after one start-up. The final top's ``+test=keys`` and
``+test=sizes`` run after the configuration test as ``+test=config+keys+sizes``
in ``designs/media_top_final.json``, and the final slice's
``+test=randomizer_map`` runs as ``+test=config+randomizer_map`` in
``designs/media_slice_final.json``. It alone caught mutant 9 of the final
slice (a bit of the round key select), which now counts at a release. The
extra benches of both lost these runs, and ``make bench-top-final``,
``make bench-slice-final`` and the landing checks run the same lists.

Results
-------

Figures from commit 1c97425, each configuration run as

.. code-block:: sh

   signoff run signoff/CONFIG.toml --only design,bench,mutants,coverage -j 3 --out build/mut_CONFIG

with the Verilator time of all the design's own runs from the bench check.
Mutants are given as caught over the draw, with the design's own bench alone
in parentheses where extra benches count; coverage is by the design's own
bench. The coverage before is that of the recorded runs of release 1.0
(``release_1_0.rst``), since the runs before took no coverage.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all
     - Mutants, control
     - Lines, branches
     - Bench time
     - Survivors left
   * - ``media_slice``
     - 28 of 30 (28), now 29 of 30 (29)
     - 19 of 20 (19), now 19 of 20 (19)
     - 99.8%, 99.4%, now 99.8%, 99.6%
     - 4.1 s
     - 25, 107, both free
   * - ``media_slice-final``
     - 28 of 30 (27), now 29 of 30 (29)
     - 19 of 20 (19), now 19 of 20 (19)
     - 100.0%, 99.6%, now 100.0%, 99.8%
     - 6.6 s
     - 25, 107, both free
   * - ``media_top``
     - 29 of 30, now 29 of 30
     - 17 of 20, now 19 of 20
     - 99.6%, 98.4%, now 99.6%, 98.4%
     - 18.0 s
     - 26, 91, both free
   * - ``media_top-final``
     - 29 of 30 (27), now 29 of 30
     - 18 of 20 (18), now 20 of 20
     - 99.5%, 98.2%, now 99.5%, 98.2%
     - 27.7 s
     - 27, free

.. code-block:: text

   media_top-final  mutants all pass 96.667 % (at least 85), 29 of 30 caught
                    mutants control pass 100 % (at least 70), 20 of 20 caught
                    note: survivor 27 (all): .../rtl/common/sram_256x128.sv:14: u_slice7.u_rmw_engine.u_buffer.enable stuck at 1 in 'enable & ~test_mode'

Every run of the benches also passed in the four-state simulator on that tree
(``make bench-slice``, ``bench-top``, ``bench-slice-hazards``,
``bench-slice-final``, ``bench-top-final``, ``bench-slice-hazards-final`` and
``bench-final-on-base``), and on the synthesized netlists of both slices in
sign-off's gate-level check (every run from all four starts; the check itself
fails there for want of the routed netlists, which this build does not have).

In the slices ten mutants of the base draw and seven of the final draw now end
as hung in ``+test=region_size`` instead of failing in ``+test=config``. They
still count as caught, but each takes its run's whole time limit, and the
slice's mutant check went from 370 s to 452 s.

Not run: gate-level simulation of either top and on the routed netlists, the
landing checks as a whole (``make test``), and a recorded sign-off run, so
``runs/signoff.csv`` and the README's mutant figures are still those of
release 1.0. The victim cases of the top bench assume a pending-table depth of
10, the value of ``PENDING_DEPTH``, where the slice bench measures it.
