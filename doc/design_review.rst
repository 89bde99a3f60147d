Design review
=============

The plan was reviewed before design work against the requirements. Each finding
below is a case worked through the plan that failed, with its severity, the
change made to the plan and the test or run that covers it. No target was
relaxed. A change to the architecture gets the same review.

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
     - The two lowest free entries are computed ahead, and a 2:1 select after
       the decision takes the second when the previous cycle allocated.
     - not yet covered
   * - DR-02
     - The write-back of block X has read its slot. A write to line 0 merges
       and completes, then the write response retires X and frees the slot,
       so the new line never reaches media. Also, a read of an absent line
       merges, a later write to that line merges, and the read returns the
       later data.
     - high
     - Pending entries have states (open, filling, reading, writing back,
       moving). A request to an entry in write-back or move stalls, and a write
       to a line with a read waiting for media data stalls.
     - not yet covered
   * - DR-03
     - A write frees its ``req_in`` slot only after its four buffer words, so
       its credit is back at the top at edge 11 or later. Two lines of
       ``req_in`` then give one line per 5 to 6.5 cycles. Two spine register
       stages would also put the table-hit read at 9 of 9 cycles.
     - high
     - ``req_in`` holds three lines, the credit loop is counted in the
       Specification chapter and stays within 12 cycles, and ``req_bcast`` has
       one spine register stage.
     - not yet covered
   * - DR-04
     - A line every four cycles uses every buffer port cycle, while a written
       block needs 16 more port cycles to be written back and the media
       channel moves a line in 5.3 core cycles. A sustained stream cannot run
       at four cycles a line.
     - high
     - The four-cycle rate is a burst rate over ``PENDING_DEPTH`` hit requests
       to distinct blocks. Intake has priority on the port. The sustained rate
       is derived in the Specification chapter.
     - not yet covered
   * - DR-05
     - At depth 16 every buffer slot belongs to an entry. A gap move started
       with 16 entries open has nowhere to put the block it reads, and
       ``media_in`` has no ready.
     - high
     - The move takes an ordinary pending entry and waits for one.
     - not yet covered
   * - DR-06
     - In one cycle a gap move finds no entry for block B, while a write to B
       checks the migrating block, not yet set, and allocates. The move copies
       B's old data to the gap and the completed write is lost. Also, the rule
       "copy gap - 1 to gap" has no case for gap 0.
     - high
     - The move passes match-and-issue as a request. At gap 0 the move copies
       N to 0, sets the gap to N and advances start.
     - not yet covered
   * - DR-07
     - A write completes once it is in its slot. A core reset 100 ns later
       clears the pending table, the open block is never written back, and a
       later read returns old data.
     - high
     - The host flushes before a core reset, and the specification states that
       a core reset loses open blocks.
     - not yet covered
   * - DR-08
     - With no host completion credits, reads keep being issued and entries
       retire on their responses. 64 response beats arrive in 80 ns with
       nowhere to go, since ``media_in`` has no ready, and one dropped beat
       pairs every later response with the wrong command.
     - high
     - A media read is issued only into its entry's slot, and a read entry
       retires only after its completion has left the slice.
     - not yet covered
   * - DR-09
     - A table miss in slice 0 waits behind queued write-backs for about 90
       cycles. Its ``req_in`` fills and the shared spine bus stalls every
       other slice.
     - medium
     - No queues per slice in the top, which would cost about 4,600 flops over
       budget. Table reads pass queued write-backs and ``req_in`` holds three
       lines. The stall is documented.
     - not yet covered
   * - DR-10
     - Two 256x64 SRAMs in a column are 84 um tall, but only 79 um lie below
       the keep-out of a 110 um slice, so columns do not fit in the south-east
       half.
     - high
     - The table SRAMs stand in two facing rows turned R270 and R90 in the
       south half, or in upright columns west of the keep-out, chosen by a
       placement trial.
     - not yet covered
   * - DR-11
     - A core reset in the middle of a write-back frame leaves part of a frame
       in the outbound FIFO, and the media side miscounts the responses it must
       discard.
     - medium
     - A frame cut by a core reset is ended with an abort beat and gets no
       response. Only whole frames are counted.
     - not yet covered
   * - DR-12
     - The table SRAMs are never cleared, so the first lookup after reset reads
       unwritten entries: X in four-state simulation, false hits in silicon.
     - medium
     - A sweep of 256 cycles clears the table after each core reset, before
       the first request credit.
     - not yet covered
