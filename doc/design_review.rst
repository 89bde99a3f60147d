Design review
=============

The plan was reviewed before design work against the requirements. Each finding
below is a case worked through the plan that failed, with its severity, the
change made to the plan and the test or run that covers it. No target was
relaxed. A change to the architecture gets the same review. Findings DR-13 to
DR-17 came from a second review of the plan, after the RTL freeze of revision
``base``.

Testbench runs are named by their ``+test=`` argument. ``make bench-slice`` and
``make bench-top`` run every run of the slice and the top testbench. The hazard
testbench (``tb/media_slice_hazard_tb.sv``) is an extra testbench of the slice
that drives each counterexample of the pipeline model at the slice's ports,
sweeping the request across the cycles around the event, and fails a sweep that
did not cross it. ``make bench-slice-hazards`` runs it, and on commit 1e2ba43
its six runs passed in 9 s together. The RTL assertions named below are
given in the Specification chapter, section Match-and-issue, and are checked in
every run. The Murphi models and their seeded faults (``make model`` and
``make model-faults``) are described in the Models chapter.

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
       ``credit_loop_cycles`` (the slice's part of the loop) at most 12. The
       limit of 13 for ``final`` is not yet covered.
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
     - Slice testbench ``+test=region_size``. The mapping of every offset in
       ``final`` is in that revision's test plan and not yet built.
   * - DR-17
     - The first arrangement of the table SRAMs, two facing rows turned R270
       and R90, cannot be built, because the FinFET process does not allow
       a macro turned by 90 degrees.
     - high
     - SRAMs are placed only at R0, R180, MX or MY. The slice already uses
       upright columns at R0 and MY.
     - Floorplan check ``make slice-check-floorplan`` and its bad case.
