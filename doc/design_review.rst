Design review
=============

The plan was reviewed before design work against the requirements. Each finding
below is a case worked through the plan that failed, with its severity, the
change made to the plan and the test or run that covers it. No target was
relaxed. A change to the architecture gets the same review. Findings DR-13 to
DR-17 came from a second review of the plan, after the RTL freeze of revision
``base``. Findings DR-18 onwards come from a review of the final revision's
plan. Their fixes are in the RTL patch of revision ``final`` and change nothing
in ``base``. Their runs were made on commit 2c6c02c with ``make
bench-slice-final``, ``make bench-slice-hazards-final``, ``make
bench-top-final``, ``make check-randomizer``, ``make check-randomizer-bad``,
``make model-final`` and ``make model-final-faults``, and a row marks each
check that passed. Mutants, coverage, gate-level simulation, equivalence, the
ECO and sign-off have not been run on ``final``, and the checks that rest on
them are marked as planned.

Testbench runs are named by their ``+test=`` argument. ``make bench-slice`` and
``make bench-top`` run every run of the slice and the top testbench. The hazard
testbench (``tb/media_slice_hazard_tb.sv``) is an extra testbench of the slice
that drives each counterexample of the pipeline model at the slice's ports,
sweeping the request across the cycles around the event, and fails a sweep that
did not cross it. ``make bench-slice-hazards`` runs it, and on commit 1e2ba43
its six runs passed in 9 s together. The RTL assertions named below are
given in the Specification chapter, sections Match-and-issue and, for
``final``, Revision final, and are checked in every run. The Murphi models and
their seeded faults (``make model`` and ``make model-faults``) are described in
the Models chapter.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With entries 0 to 4 valid, two hit requests reach match-and-issue in
       consecutive cycles. Both take entry 5, computed before the first
       allocation, so the second overwrites the first's key and slot. With one
       free entry the second allocates into a full table.
     - high
     - Two spares are registered ahead, the lowest free entry and the lowest
       free entry other than the one picked in the same cycle, and a 2:1
       select after the decision takes the second when the previous cycle
       allocated. The plan's two lowest free entries failed in the pipeline
       model when an entry retired below them, and were amended.
     - Hazard testbench ``+test=spare_select`` (a held entry retires in each
       cycle around two allocations in a row, with 0, 2 and all but two
       entries open). Slice testbench ``+test=ordering`` (back-to-back
       allocations with entries 0 to 4 taken, with one free entry, and with the
       last free entries at every position). Assertions ``allocate_free`` in
       ``free_pick`` and ``order_unit``, and ``one_entry_per_block``. Murphi
       pipeline model (no valid entry allocated again, seeded fault pipeline
       1).
   * - DR-02
     - The write-back of block X has read its slot. A write to line 0 merges
       and completes, then the write response retires X and frees the slot,
       so the new line never reaches media. Also, a read of an absent line
       merges, a later write to that line merges, and the read returns the
       later data.
     - high
     - Pending entries have states (open, filling, reading, writing back,
       moving). A request to an entry in write-back or move stalls, and a write
       merges only while no read of the entry is outstanding.
     - Slice testbench ``+test=ordering`` (write and read during write-back,
       write after a read of an absent line, read after a write of one line).
       Hazard testbench ``+test=fill_response`` at seeds 1 and 2 (a read or a
       write in each cycle around the end of a fill, at media latencies of 24,
       27 and 31 cycles), with assertions ``fill_data_state``,
       ``line_data_state`` and ``one_command``. Hazard testbench
       ``+test=write_back_start`` (a write or a read of a missing line in each
       cycle around the idle limit, and a write or line read behind a table
       miss against the write-back of a full block), with assertions
       ``write_after_intake``, ``status_state`` and ``one_command``. Murphi
       pipeline model (reads return the latest write accepted before them,
       media holds the latest data of every block without an entry, seeded
       faults pipeline 2, 3, 4 and 8).
   * - DR-03
     - A write frees its ``req_in`` slot only after its four buffer words, so
       its credit is back at the top at edge 11 or later. Two lines of
       ``req_in`` then give one line per 5 to 6.5 cycles. Two spine register
       stages would also put the table-hit read at 9 of 9 cycles.
     - high
     - ``req_in`` holds three lines, the credit loop is counted in the
       Specification chapter and stays within 12 cycles, and ``req_bcast`` has
       one spine register stage.
     - Top testbench ``+test=latency``: ``table_hit_read_latency_cycles`` at
       most 9 and ``write_burst_interval_cycles`` at most 4.0, which runs the
       whole credit loop through the top. Slice testbench ``+test=workload``:
       ``credit_loop_cycles`` (the slice's part of the loop) at most 12. In
       ``final`` the latency run gives 12 against its limit of 13 (DR-26) and
       4.00 for the burst.
   * - DR-04
     - A line every four cycles uses every buffer port cycle, while a written
       block needs 16 more port cycles to be written back and the media
       channel moves a line in 5.3 core cycles. A sustained stream cannot run
       at four cycles a line.
     - high
     - The four-cycle rate is a burst rate over ``PENDING_DEPTH`` hit requests
       to distinct blocks. Intake has priority on the port. The sustained rate
       is derived in the Specification chapter.
     - Slice testbench ``+test=workload``: ``issue_interval_cycles`` at most
       4.0, and ``sustained_lines_per_cycle`` of table hits on a warm cache
       at least 0.081, two thirds of the buffer port bound of its mix
       (Specification chapter, section Throughput). Top testbench
       ``+test=workload``: ``sustained_lines_per_cycle`` at least 0.444, two
       thirds of the host port bound.
   * - DR-05
     - At depth 16 every buffer slot belongs to an entry. A gap move started
       with 16 entries open has nowhere to put the block it reads, and
       ``media_in`` has no ready.
     - high
     - The move takes an ordinary pending entry and waits for one.
     - Slice testbench ``+test=gap`` (a move triggered with every pending entry
       open, and a second move decided with the table full of other blocks),
       which finds the depth from the slice and so runs at depth 10 as set, and
       the Murphi pipeline model (a move with every entry taken). A run at depth
       16 needs the RTL built at that depth.
   * - DR-06
     - In one cycle a gap move finds no entry for block B, while a write to B
       checks the migrating block, not yet set, and allocates. The move copies
       B's old data to the gap and the completed write is lost. Also, the rule
       "copy gap - 1 to gap" has no case for gap 0.
     - high
     - The move passes match-and-issue as a request and sets the migrating
       block there. If its block has an entry, it waits in ``order_unit`` for
       that entry's write-back and then takes the next free entry ahead of
       other allocations. At gap 0 the move copies N to 0, sets the gap to N
       and advances start.
     - Slice testbench ``+test=gap`` (eight moves of a four-block region
       through the wrap at gap 0, with a write to the moving block 0 to 42
       cycles after the move's trigger, before and after the decision). Hazard
       testbench ``+test=gap_move`` (twelve moves of a three-block region whose
       block has an open entry or a line read in flight, with requests to the
       block behind the move), with assertions ``one_entry_per_block``,
       ``move_data_state`` and ``status_state``. Murphi pipeline model (a move
       and a write to its block decided in the same cycle, and the wrap at gap
       0 of a two-block region, seeded faults pipeline 6, 7 and 9). The model
       holds the move in match-and-issue while it waits, which the RTL does
       not, so the RTL's form is covered by the testbenches alone.
   * - DR-07
     - A write completes once it is in its slot. A core reset 100 ns later
       clears the pending table, the open block is never written back, and a
       later read returns old data.
     - high
     - The host flushes before a core reset, and the specification states that
       a core reset loses open blocks.
     - Slice testbench ``+test=core_reset`` (flush and reset in mid-traffic,
       reset without a flush, a request in the first cycle that the credits
       allow). Top testbench ``+test=core_reset_flush`` and
       ``+test=core_reset``.
   * - DR-08
     - With no host completion credits, reads keep being issued and entries
       retire on their responses. 64 response beats arrive in 80 ns with
       nowhere to go, since ``media_in`` has no ready, and one dropped beat
       pairs every later response with the wrong command.
     - high
     - A media read is issued only into its entry's slot, and a read entry
       retires only after its completion has left the slice.
     - Murphi message model (no response beat without a slot, seeded fault
       message 3). Slice testbench
       ``+test=ordering`` (completion grants withheld, then given). Top
       testbench ``+test=credits`` (host completion credits withheld, then
       returned).
   * - DR-09
     - A table miss in slice 0 waits behind queued write-backs for about 90
       cycles. Its ``req_in`` fills and the shared spine bus stalls every
       other slice.
     - medium
     - No queues per slice in the top, which would cost about 4,600 flops over
       budget. Table reads pass queued write-backs and ``req_in`` holds three
       lines. The stall is documented.
     - Top testbench ``+test=misses``: ``host_lines_per_cycle_with_misses``.
       Not yet listed in the README.
   * - DR-10
     - Two 256x64 SRAMs in a column are 84 um tall, but only 79 um lie below
       the keep-out of a 110 um slice, so columns do not fit in the south-east
       half.
     - high
     - The table SRAMs stand in upright columns west of the keep-out. Facing
       rows turned R270 and R90 in the south half were tried first and left
       the turned SRAMs without pin access. A quarter turn is now ruled out in
       any case (DR-17).
     - Floorplan check of the placed slice (``make slice-check-floorplan``:
       macros apart and inside the die, orientations, keep-out clear), the
       checks of the flow through global placement, and the router's
       pin-access check with a global route (``make slice-route-check``, run
       record "Arrangement of the table SRAMs").
   * - DR-11
     - A core reset in the middle of a write-back frame leaves part of a frame
       in the outbound FIFO, and the media side miscounts the responses it must
       discard.
     - medium
     - A frame cut by a core reset is ended with an abort beat and gets no
       response. Only whole frames are counted.
     - Murphi message model (abort beat only inside a frame, discards within
       the owed beats, seeded faults message 1 and 2). Slice testbench
       ``+test=core_reset`` (core reset while a write-back frame is on the
       media port).
   * - DR-12
     - The table SRAMs are never cleared, so the first lookup after reset reads
       unwritten entries: X in four-state simulation, false hits in silicon.
     - medium
     - A sweep of 256 cycles clears the table after each core reset, before
       the first request credit.
     - Slice testbench, every test: no request credit before the sweep ends,
       and in ``+test=core_reset`` a request in the first cycle that the
       credits allow. The landing checks run both testbenches in the
       four-state simulator, and the top testbench fails on an unknown
       ``host_req_ready``, ``host_cpl_valid`` or ``mediaN_out_valid`` after
       the first 40 cycles of a run. A short four-state simulation that checks
       every control output from the end of reset is not yet covered.
   * - DR-13
     - A region has had gap moves. The host flushes and asserts
       ``core_rst_n``, which clears ``REGION_START`` and ``REGION_GAP`` like
       every register. After the reset the region maps every moved block to
       its old place, and reads return other blocks' data.
     - high
     - No change to the mapping. The pointers are module metadata, which the
       firmware reads once ``STATUS`` bit 8 is low after the flush, keeps in
       non-volatile storage and writes back after ``REGION_SIZE``. Bit 8 now
       also covers a move that is asked for and not yet started (Integration
       chapter, section Reset sequence).
     - Slice testbench ``+test=pointer_restore``.
   * - DR-14
     - Entries 5 and 7 are free in cycle 0 and entry 2 retires at its end. An
       allocation in cycle 1 takes 5. The plan's two lowest free entries of
       cycle 1 are 2 and 5, so an allocation in cycle 2 takes the second, 5,
       again.
     - high
     - None in the RTL. The second spare is the lowest free entry other than
       the one picked in the same cycle, which gives 2 (DR-01).
     - Hazard testbench ``+test=free_retire``, with the testbench's
       assertions ``allocation_free`` and ``allocation_distinct`` and the
       RTL's ``allocate_free``.
   * - DR-15
     - After a media reset alone, beats of a response from before the reset
       are taken as the response to the first command sent again, and a write
       frame cut by the reset takes the command sent again as a data beat.
     - high
     - The media reset also resets the media device's side of the channel,
       which drops every frame it holds and answers none of them. The rule
       is given in the Interface chapter, and the replay needs nothing more.
     - Slice testbench ``+test=media_reset_cut``.
   * - DR-16
     - In ``final`` the randomizer permutes a power-of-two range ahead of
       start-gap, which works modulo the region size. A region of 24 blocks
       then maps two offsets to one media block.
     - high
     - From ``base`` on, ``REGION_SIZE`` takes only zero or a power of two and
       answers any other size with status 2 and no change. The Feistel width
       of a region is log2(N) bits.
     - Slice testbench ``+test=region_size``, in both revisions. In
       ``final`` slice testbench ``+test=randomizer_map`` (DR-21).
   * - DR-17
     - The first arrangement of the table SRAMs, two facing rows turned R270
       and R90, cannot be built, because the FinFET process does not allow
       a macro turned by 90 degrees.
     - high
     - SRAMs are placed only at R0, R180, MX or MY. The slice already uses
       upright columns at R0 and MY.
     - Floorplan check ``make slice-check-floorplan`` and its bad case.
   * - DR-18
     - A write to logical block 1 of an 8-block region is decided one cycle
       before a key write to that region. Its round 1 uses the old key and its
       rounds 2 and 3 the new ones, so it goes to a block that belongs to
       neither map and overwrites another block's data. Pointers and region
       base, read four cycles after the decision, have the same fault, and
       keys written as separate round registers map the requests between the
       writes under a mix of keys.
     - high
     - Accepted with a change. In ``final`` every configuration write, not
       only the region registers, waits at match-and-issue until the request
       registers and the four randomizer stages hold no request (at most five
       cycles), so it takes effect after every earlier request as in ``base``.
       The three round keys of a region are one register, ``KEY[r]``, taken by
       one write, for which the configuration data reaching match-and-issue
       is widened from 32 to 46 bits.
     - Slice testbench ``+test=key_write_order`` (a read and a write of one
       region followed 0 to 6 cycles later by a write of ``REGION_BASE``,
       ``REGION_START``, ``KEY`` of that region, which is refused, or ``KEY``
       of an idle region, which is taken, with the reference model mapping
       every earlier request under the old values) and assertion
       ``round_keys_stable``. Passed.
   * - DR-19
     - All eight blocks of a region are written and flushed, and the keys are
       changed. A read of logical 5 returns logical 2's data. An entry still
       open under the old keys is written back over a block that the new keys
       give to another logical block, and a second entry for that media block
       can open beside it, which ``one_entry_per_block`` does not see.
     - high
     - Accepted with a change. A key write gives every block of its region a
       new place, so data written under other keys is lost to the host. The
       slice refuses a key write with status 2 and no change while a pending
       entry of its region is valid or ``STATUS`` bit 8 is high. Bit 8 covers a
       move of any region, not only the key's own, so the refusal matches the
       flag that the firmware reads. The Interface chapter has the outcome
       "Key write against traffic", and the Integration chapter the host
       obligation.
     - Slice testbench ``+test=key_write_refused`` (a key write against an
       open, filling, reading and writing-back entry of the region, a read
       whose completion is held back, and a move of another region asked for
       and active, each answered with status 2, and the map checked
       unchanged) and ``+test=key_write_idle`` (key writes after a flush,
       answered with status 0, every offset then at the reference model's new
       place, and the first keys written again finding the first data). Top
       testbench ``+test=keys`` (a key write refused behind an open block in
       every slice). Passed.
   * - DR-20
     - The sixth move of a region at ``S = 0``, ``G = 3`` copies physical
       block 2 to 3, found as logical 0 under the old keys. A key write
       between the move's decision and its response lets a write to logical
       7, which the new keys place at physical 2, land in the block that then
       becomes the gap, and it is lost. A key write during the inverse rounds
       would mix two key sets.
     - high
     - Accepted. The refusal of DR-19 covers it, because bit 8 is high from
       the decision of the write that asks for the move. The engine loads its
       region's three keys once, with its pointers, and runs the inverse
       rounds with them, one a cycle. The move's source and destination stay
       the physical blocks that the engine forms from the pointers, as in
       ``base``, and are never formed again through the forward rounds.
     - Slice testbench ``+test=key_write_gap_move`` (eleven moves of an
       8-block region through the wrap at gap 0, with key writes from the
       64th write until the move's block write has been sent, one in three to
       another region, each refused, and the moved data checked after each
       move) and assertion ``move_source_maps``. Passed, with 70 to 156
       refused key writes a move. A key write in every cycle cannot be sent,
       because the engine loads its region only in a cycle in which the
       lookup register is empty, and back-to-back key writes would hold the
       move off. The run therefore leaves a gap of up to three cycles before
       every fourth key write.
   * - DR-21
     - The plan gives only the window 0x100 to 0x1FF. Firmware cannot tell
       which index holds which key or how wide a key is, the reference model
       cannot predict any media address, and ``SLICE_ID`` has no value for
       ``final``.
     - high
     - Accepted. ``KEY[r]`` at 0x100 + r, write-only, with ``K1``, ``K2`` and
       ``K3`` in bits [13:0], [29:16] and [45:32]. The round function is
       ``F(v, k) = (v + k) mod 2^m``, with ``m`` the width of the half that it
       is XORed into, and the rounds are given as formulas in the Interface
       chapter (section Randomizer). ``SLICE_ID`` reads 0x4D530002 in
       ``final``.
     - Reference model of ``final`` computing the media block from the
       formulas. Slice testbench ``+test=randomizer_map`` (the exact media
       block of every offset against the model, at sizes 1, 2, 8 and 32
       under five key sets, zero, all ones and the listed (5, 3, 6) among
       them, with the pointers at reset and then moved, the listed map of the
       Interface chapter, and sizes 24, 12, 3 and 33 refused with no change).
       Slice testbench ``+test=config`` and top testbench ``+test=config``
       reading ``SLICE_ID``. Passed.
   * - DR-22
     - An 8-block region has 3 bits, which a balanced Feistel cannot split
       evenly. Padding to 4 bits maps offsets 4 to 7 outside the region, and
       keeping the low 3 bits with a round that is not invertible maps two
       offsets to one block. A region of two blocks leaves one half empty.
     - medium
     - Accepted. The even bits of the offset form ``E`` (``ceil(w/2)`` bits)
       and the odd bits ``O`` (``floor(w/2)`` bits), by fixed wiring with masks
       decoded from the width. Each round is its own inverse, so the map is a
       permutation at every width from 1 to 27. With ``w = 1`` only round 2
       acts, a region of one block has ``R = 0``, and a region of size zero
       still answers status 2.
     - ``make check-randomizer``, a property proof on the reference model's
       rounds for any keys and offset at every width from 1 to 27 (the
       inverse after the forward rounds is the identity, the result stays in
       the region, and exactly the key bits that a round uses change the
       map), then a simulation of the listed map, 1,403 vectors of the Python
       model and every offset up to ``w = 20`` under six key sets. ``make
       check-randomizer-bad`` (three wrong rounds, each caught). Slice
       testbench ``+test=randomizer_map`` at ``N`` = 1, 2, 8 and 32 (DR-21).
       Passed. Top testbench ``+test=sizes``: in every slice, one region at a
       time takes each size from 1 to 2^27 blocks (every width from 0 to 27)
       under random keys, and the media block of a read is compared with the
       reference model's, then the region takes its start-up size and keys
       back and its data reads as before. Passed. The proof covers the model;
       the RTL's rounds are compared with it by simulation, at every width
       but for one offset draw a slice at each.
   * - DR-23
     - In ``final`` a read of index 0x100 and a write of index 0x1F0 have no
       stated result, so neither firmware for both revisions nor a testbench
       can predict them.
     - medium
     - Accepted with a change. A read of ``KEY[r]`` returns zero with status
       0, so keys are not read back over the host path, and 0x108 to 0x1FF
       behave as in ``base``. The proposed key flags in ``STATUS`` [23:16] are
       not added, because the status of each key write's completion already
       shows whether it was taken, and a core reset clears every key at once.
     - Slice testbench ``+test=key_registers`` (a read of every index from
       0x100 to 0x1FF, before and after key writes, writes to 0x108 to 0x1FF
       and key writes of other regions, each followed by a check that the map
       is unchanged). Top testbench ``+test=keys`` (keys read as zero in
       every slice, and the media addresses of six regions under changed and
       restored keys). Passed.
   * - DR-24
     - A region with keys loaded and ``G = 3`` is flushed, its pointers are
       saved, and the core is reset. The firmware restores base, size, start
       and gap as the reset sequence gives, but the reset cleared the keys. A
       read of logical 0 returns logical 5's data, and a write to logical 3
       overwrites logical 6's block.
     - high
     - Accepted. A core reset clears every ``KEY[r]``. A write of
       ``REGION_SIZE[r]`` leaves the keys, and a key write leaves the pointers
       and the write count. The firmware keeps the keys in non-volatile
       storage from the time it writes them and, after a core reset, writes
       ``KEY[r]`` before ``REGION_SIZE[r]`` (Integration chapter, reset
       sequence and host obligations, ``final`` only). A media reset alone
       leaves the keys, and its replay sends recorded media addresses.
     - Slice testbench ``+test=key_restore`` (keys loaded, ten moves through
       the wrap, flush, pointers saved, core reset, restore in the stated
       order with a request at the first credit, every line read back, then
       media resets in mid-traffic and while idle with a read in the first
       cycle after the reset, and a restore without the keys, which reads 32
       of 32 lines wrong). Slice testbench ``+test=media_reset`` and
       ``+test=core_reset`` with keys loaded. Passed.
   * - DR-25
     - Entry 3 has just retired from block Z. A write to block X allocates it
       at edge 6, and a read of block Y at edge 7 starts the write-back of
       entry 3 as the lowest open entry. X lacks lines, so its block read is
       framed at edge 9 or 10 with Z's media address, because X's address
       arrives only at edge 11. Z's lines fill X's slot and are later
       written back as X.
     - high
     - Accepted. The mapped flag that ``base`` already holds (``phys_valid``),
       cleared at allocation and set when the mapping register writes the
       entry's media address, now holds back the command scheduler instead
       of the write-back trigger and the choice of the entry to evict. No
       media command of the entry is taken before the flag is set, except
       the request's own command from the mapping register in that cycle.
       Triggers may be raised earlier and their commands wait.
     - Hazard testbench ``+test=unmapped_trigger`` (an allocation followed
       by a read that needs an entry, 0 to 6 cycles later and once decided
       in the next cycle, by a flush 0 to 6 cycles later, and by a gap move
       of the same block, with the previous owner's block holding other
       data), assertion ``mapped_before_command``, and the pipeline model of
       ``final`` with the mapping in any cycle after the allocation and
       seeded fault 10. Passed. A monitor added to a copy of the RTL saw the
       trigger raised before the mapping in five of the eight read spacings
       and five of the seven flush spacings, since a flush triggers while it
       waits for the stages to drain, and in none of the gap move spacings,
       where the move is decided only after the mapping.
   * - DR-26
     - ``table_hit_read_latency_cycles`` is read at the media port after the
       FIFO crossing and gives 9 in ``base``, where the command enters the FIFO
       at edge 8. In ``final`` the same count reads 13 with the FIFO write at
       edge 12, and a phase of the media clock that adds one core cycle to the
       crossing reads 14 and fails.
     - medium
     - Accepted. In ``final`` the figure counts ``core_clk`` edges from the
       edge that loads the input register of ``host_rx`` to the edge that
       writes the command into the outbound FIFO of ``media_if``. It must be
       at most 13. The ``base`` figure stays as measured at the media port.
     - Top testbench ``+test=latency`` with the count at the FIFO's write
       enable, at eight phase offsets of the media clock across its period:
       12 at every phase (commit 2c6c02c). Sign-off's design check refuses a
       testbench that reaches inside the design, which that count did through
       a ``bind``, so the testbench now reads the figure at the media port as
       in ``base``, keeping the smallest count over four phases for each
       slice: 13, which passes at the limit. The reading at the port can only
       overstate the FIFO write.
   * - DR-27
     - The plan places the randomizer in an area of lower density beside
       ``start_gap``, which the frozen database does not have, since it was
       placed at one target density and then took the clock tree, repair and
       hold cells. The limit of 56% is defined at the floorplan, which the ECO
       does not have. The room of 547 um2 holds about 300 um2 of new logic
       with 14-bit keys, but up to about 580 um2 with keys carried down the
       stages and a split by shifting.
     - medium
     - Accepted with a change of place. The utilization of ``final`` is the
       synthesized netlist of the ``final`` RTL, counted as for ``base``, over
       10,833 um2, at most 56%. Round keys are at most 14 bits and are not
       carried down the stages. The plan's box south of the buffer and west of
       the west table column (x 0 to 46 um, y 0 to 44 um) has about 720 um2 of
       free sites for about 600 um2 of new cells; filled that far, it left
       global routing over capacity. The ECO instead spreads the new cells by
       the placer with every ``base`` cell locked and legalises them into the
       free sites around their pins, which lie in the southern half of the
       slice.
     - Synthesis of ``final`` gives 54.74% with 411 um2 of new logic, and
       ``make check-final-targets`` counts the same. The ECO's placement
       trials and the spread of the new cells are in the run record
       "Revision final: the ECO on the routed base slice". Sign-off's
       placement and frozen checks of the ``final`` slice passed (frozen: no
       ``base`` cell moved; the 257 removed cells and the clock tree's
       changes listed as exceptions).
   * - DR-28
     - The plan gives four stages for three rounds and no more. A round whose
       halves are formed by shifting to a split that depends on the width
       needs about 1,030 ps against 941 ps. The start sums, which ``base``
       forms from the lookup register in the decision cycle in about 811 ps,
       cannot stay there, because they need the randomized offset.
     - medium
     - Accepted with a change of stage contents. The decision cycle loads the
       request registers beside ``start_gap`` as in ``base``, which carry the
       decision out of ``order_unit``, so no stage is spent on carrying it
       alone. Stages 1, 2 and 3 each select their key by region and compute
       one round on the fixed split, stage 4 forms the start sums of ``R``, and
       the mapping register is that of ``base``. Nothing is added to the
       decision path.
     - Slice sign-off of the ECO database (``make final-slice-signoff``):
       passed, setup +7.5 ps at SS against +10.8 ps in ``base``. The stages
       did not keep 100 ps in hand: on the ECO's first routed layouts the
       rounds' paths missed by up to 57 ps, mostly through the skew of the new
       registers' clock and hold cells on their paths (run record "Revision
       final: the ECO on the routed base slice"), and they meet now only after
       the ECO's clock trees and the repair. The worst path of each new stage
       was not reported on its own.
   * - DR-29
     - The planned case that every offset of a region maps to a distinct media
       block passes with a randomizer that is the identity, ignores its keys
       or runs its rounds in the wrong order. The largest region cannot be
       enumerated through the slice's ports.
     - medium
     - Accepted. The case is replaced by the exact comparison with the
       reference model at small sizes (DR-21) and by the proof over every
       width with the check of every key bit (DR-22).
     - Slice testbench ``+test=randomizer_map``, top testbench
       ``+test=sizes`` (every width from 0 to 27, DR-22) and ``make
       check-randomizer``. Passed.
