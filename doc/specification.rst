Specification
=============

The design is the media side of a CXL persistent-memory module controller. The
top, ``media_top``, takes 64-byte reads and writes from the transaction layer of
the x8 link on 256-bit valid/ready interfaces, decodes configuration packets
in-band, spreads memory requests over eight slices by block address and returns
tagged completions under credit flow control. Each slice is a copy of one
hardened partition, ``media_slice``, placed eight times as ``u_slice0`` to
``u_slice7``. A slice owns one media channel with a 144-bit port each way on
that channel's clock. It caches the indirection table, orders requests to
each 256-byte block, spreads wear with start-gap and merges 64-byte lines into
blocks under a (144,128) single-symbol-correcting code.

The kit is ASAP7 with the ``fakeram_256x64`` and ``fakeram_256x128`` macros.
The targets are met at SS (0.63 V, 100 C) with 5% OCV, and hold is also met
at FF.

Two revisions are delivered. Revision ``base`` ships first. Revision ``final``
adds a keyed Feistel randomizer inside the slice. It keeps the slice outline,
the slice pins and the top floorplan of ``base``, and is made as an ECO of the
frozen ``base`` design.

Ports, registers, framing, status codes and the outcome of requests that meet
on one block are given in the Interface chapter. This chapter describes what
lies behind them.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Placed cells (estimate)
     - Macros
   * - ``media_top``
     - 1
     - 14,000 of its own
     - eight ``media_slice``
   * - ``media_slice``
     - 8
     - 26,000 at depth 16, 28,000 in ``final``
     - four ``fakeram_256x64``, one ``fakeram_256x128``

The sizing parameter of the slice is ``PENDING_DEPTH``, the number of entries
in the pending-block table. The accepted range is 10 to 16, and 16 was planned.
It also sets the number of partial writes in flight, because each pending entry
owns one 256-byte slot of the read-modify-write buffer. The value is fixed once,
after the first synthesis, to the depth whose placed cell count lies nearest
26,000. The count is taken from the placed scan netlist, so that the figure
covers scan flops and the buffers that placement adds. The cell counts above
are the plan's estimates. Every depth in the range placed above 26,000, so
``PENDING_DEPTH`` is set to 10, the lowest. The counts by depth are given in the
Floorplan and clocking chapter.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port at the top
     - Port at the slice
     - Frequency
     - Reset port (top / slice)
   * - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - 1.0625 GHz
     - ``core_rst_n`` / ``core_rst_n``
   * - media clock of channel N
     - ``mediaN_clk`` (N = 0 to 7)
     - ``media_clk``
     - 800 MHz
     - ``mediaN_rst_n`` / ``media_rst_n``

The media clocks are asynchronous to ``core_clk`` and to each other. Clock names
equal their port names in the constraint files.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - As in the table above
   * - ``shift``
     - 1
     - 1
     - All clock ports driven by the tester at 200 MHz

Each reset is active low and asserted asynchronously. Its release passes a
two-stage reset synchronizer (``reset_sync``) in each domain of each level.
Registers behind the synchronizer use synchronous reset, because the ASAP7 scan
flops have no asynchronous reset. The two flops of each ``reset_sync`` are the
only asynchronous flops in the design and are kept off the scan chains. With
``test_mode`` high the synchronizer passes its reset port straight through, so
that shift and capture are controllable.

All other registers are scan flops, and each chain stays within one clock
domain. Clock gates (``ICGx1``) take ``scan_en`` as their test enable. SRAMs,
clock gates, synchronizers and reset synchronizers are used only through the
wrappers ``sram_256x64``, ``sram_256x128``, ``clock_gate``, ``sync_bit`` and
``reset_sync``. With ``test_mode`` high the SRAM chip enables are held low,
so the memories keep their words. A write whose line enters its block slot
in that time still completes with status 0, but the slot keeps the line that
it held before, and that line is what a later read or write-back finds.
Memory traffic with ``test_mode`` high is not supported. Apart from what is
given above, its outcome is undefined.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``host_rx``
     - Input registers of the host request port, reassembly of the two beats of
       a write, opcode decode
   * - ``cfg_top``
     - Top configuration registers. Configuration accesses to a slice are sent
       in-band to that slice.
   * - ``interleave``
     - Slice select from the block address (bit fields in the Interface
       chapter, section Interleaving)
   * - ``req_bcast``
     - One 256-bit request bus along the spine with a valid per slice, driven
       from a single spine register stage, and one request credit counter per
       slice
   * - ``cpl_collect``
     - Completion request and grant for each slice, and two collection lanes
       that pack 128-bit slice beats into 256-bit host beats
   * - ``host_tx``
     - Output registers of the host completion port and the host completion
       credit counter

The top writes a request to a slice only while it holds a credit for that
slice. A request to a slice without a credit therefore stalls the bus for all
slices behind it. Queues per slice in the top would remove that stall, but they
cost about 4,600 flops, which the top's cell budget does not hold. The slices
bound the stall instead, with a ``req_in`` of three lines and table reads that
pass queued write-backs.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Storage
   * - ``req_in``
     - Input queue of three lines, split into 128-bit words. Returns a credit
       when a read leaves it or when the last word of a written line is in the
       buffer.
     - flops
   * - ``table_cache``
     - Indirection-table cache of 256 sets by 4 ways. Each way holds a 21-bit
       tag, the 32-bit table entry and byte parity.
     - four ``sram_256x64``
   * - ``table_fill``
     - One blocking fill from the table area in media on a miss
     - flops
   * - ``order_unit``
     - Pending-block table of ``PENDING_DEPTH`` entries, match-and-issue, the
       migrating block
     - flops
   * - ``start_gap``
     - Start and gap pointers and a 6-bit write counter for each of eight
       regions, the mapping register and the gap-move engine, and in
       ``final`` stage 4 of the randomizer
     - flops
   * - ``rmw_engine``
     - Line merge into 256-byte block slots, fill, write-back, encoder and
       decoder of the (144,128) code
     - ``sram_256x128``
   * - ``media_if``
     - Asynchronous FIFOs to and from ``media_clk``, command framing, response
       tracking and replay
     - flops
   * - ``cpl_out``
     - Completion request, grant and 128-bit completion beats
     - flops
   * - ``cfg_slice``
     - Slice configuration registers, with the key registers in ``final``
     - flops
   * - ``randomizer``
     - ``final`` only. Key select and one round in each of stages 1 to 3
       between match-and-issue and the mapping register (section Revision
       final).
     - flops

The buffer holds 256 words of 128 bits, which is 16 block slots of 16 words.
Each pending entry owns one slot, so at depth 10 six slots stay unused. At
depth 16 every slot would belong to an entry.

Table-hit read
--------------

The latency of a read is counted from the top's input register. Each stage is
numbered by the clock edge that closes it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Stage
   * - 0
     - ``host_rx``
     - Input register
   * - 1
     - ``host_rx``, ``interleave``
     - Decode and slice select register
   * - 2
     - ``req_bcast``
     - Spine register
   * - 3
     - ``req_in``
     - Slice input register
   * - 4
     - ``table_cache``
     - Table SRAM read
   * - 5
     - ``table_cache``
     - Lookup register, after tag compare, way select and parity check
   * - 6
     - ``order_unit``
     - Match-and-issue, pending table written
   * - 7
     - ``start_gap``
     - Mapping register (region base plus physical offset)
   * - 8
     - ``media_if``
     - Media command written into the outbound FIFO

A table-hit read with no conflict reaches the media FIFO at edge 8, one cycle
inside the limit of 9. In ``final`` the randomizer adds four stages between
edges 6 and 7, so the command reaches the FIFO at edge 12 against a limit of
13 (section Revision final).

Match-and-issue
---------------

Match-and-issue takes the lookup register and compares its table entry (region
and region offset) with all valid pending entries and with the migrating block.
In one cycle it decides to merge into the matching entry, to allocate a free
entry or to stall. The pending table is written at the end of that cycle, so a
request in the next cycle sees the allocation.

The allocation is kept off the compare path. Two spare entries are registered
at the end of each cycle from that cycle's table. The first is the lowest free
entry. The second is the lowest free entry other than the one picked in the
same cycle. When the previous cycle allocated, it took its pick, which the
registered table still shows as free, so the second spare is taken. Otherwise
the first is taken. An entry is therefore never handed out twice, and a
request that finds only the entry just taken stalls instead of allocating into
a full table. An entry that retires becomes a spare one cycle later.

The plan's form, the two lowest free entries selected by whether the previous
cycle allocated, is not enough. When an entry below the pick retires, the pick
is no longer the lowest free entry, and the second-lowest entry of the next
table can be the entry just allocated (Models chapter, section
Counterexamples).

Four more rules keep a decision and an event of the same entry apart:

* An entry has at most one media command, from its decision through the
  mapping and the command scheduler to its response. A read of an absent line
  of an open or reading entry waits while the entry has a command.
* A read of an absent line of a filling entry is never registered as waiting.
  It stays in the lookup register and is decided again in each cycle, so a
  fill that ends in the same cycle is seen by the next decision.
* A decision that touches an entry (a merge, a read from the slot or a line
  read) holds back that entry's write-back trigger and its retirement by one
  cycle. In ``final`` an entry's media commands also wait for its mapped flag
  (section Revision final).
* A write-back frame is taken by the command scheduler only after every line
  merged into the entry is in the slot. A merged line is written into the slot
  in the four cycles after its decision, so a write that merges into a filling
  entry in the cycle in which the fill ends still reaches the block write.

The RTL checks these rules with the assertions below in every simulation.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Rule
   * - ``allocate_free``
     - ``free_pick``, ``order_unit``
     - An allocation takes an entry that is free in the current cycle.
   * - ``one_command``
     - ``order_unit``
     - An entry has at most one media command, waiting for its mapping, queued
       or in flight.
   * - ``fill_data_state``, ``line_data_state``, ``move_data_state``,
       ``status_state``
     - ``order_unit``
     - Each response finds its entry in flight and in the state that issued
       the command.
   * - ``write_after_intake``
     - ``order_unit``
     - A block write is taken only while no line intake of its entry is
       pending.
   * - ``one_entry_per_block``
     - ``order_unit``
     - No two valid entries hold one block, gap moves included.
   * - ``single_hit``
     - ``order_unit``
     - A memory request matches at most one entry.

The pending table is keyed by the table entry, which is the block's logical
address ahead of start-gap (and ahead of the randomizer in ``final``). The
migrating block is held in the same form.

Pending entries
---------------

Each entry holds the block's key, its media address once mapped, a present flag
and a written flag for each of its four lines, a count of reads whose
completions have not yet left the slice, and one of the states below.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Left
   * - open
     - A write allocates the entry.
     - A write-back trigger moves it to writing back, or to filling when lines
       are missing.
   * - filling
     - An open block with lines missing is triggered.
     - The fill data has arrived, and the entry goes to writing back.
   * - reading
     - A read allocates the entry.
     - It retires once no media command is in flight and every read has sent
       its completion.
   * - writing back
     - An open block with all lines present is triggered, or a fill ends.
     - It retires on the status response of its block write, once every read
       served from the slot has sent its completion.
   * - moving
     - A gap move allocates the entry (move read, then move write).
     - It retires on the status response of the move write.

A request that matches an entry acts on it only where arrival order is kept.
Otherwise it waits at match-and-issue, and the requests behind it wait too.

.. list-table::
   :header-rows: 1

   * - State
     - Read of a present line
     - Read of an absent line
     - Write
   * - open
     - Served from the slot
     - A line read into the slot, once no other media command of the entry is
       in flight
     - Merged while no read of the entry is outstanding
   * - filling
     - Served from the slot
     - Waits in the lookup register until the fill has ended
     - Merged while no read of the entry is outstanding
   * - reading
     - Served from the slot
     - As for open
     - Waits until the entry retires
   * - writing back, moving
     - Waits until the entry retires
     - Waits until the entry retires
     - Waits until the entry retires

A write therefore never merges behind a read whose completion is still to
leave, so the read returns the data from before the write. The rules as
modelled, including what the model had to decide beyond this text, are given
in the Models chapter.

Fill data is written only into the lines that are not present, so a line
written after the entry was opened is not overwritten. An entry leaves a state
that has a media command only on that command's response.

Write-back
----------

An open block with no media command in flight is written back when any of the
following holds:

* all four of its lines are present,
* it has been idle for ``IDLE_LIMIT`` core cycles,
* its entry is needed for another block and it is the lowest open entry
  that qualifies,
* a flush reaches match-and-issue,
* a gap move wants the block.

The entry taken for another block is the lowest-numbered open entry with no
media command in flight. An open entry that waits for a line read is passed
over, because its write-back could start only after that read's response, and
the request that needs the entry would wait a whole media latency more. With
every open entry waiting, the first whose line read ends is taken.

A block with lines missing is filled from media first. Once every merged line
is in the slot, the write-back reads its sixteen words through the encoder into
one block write frame, and the entry retires on the frame's status response.

A write is completed to the host once its line is in its slot, which lies
inside the module's persistence domain.

Table cache
-----------

The cache is indexed and tagged as the Interface chapter gives (section Table
entries). A hit gives the 32-bit table entry (valid, region,
region offset) at edge 5. A way whose parity check fails is treated as a miss,
which is safe because the cache holds no dirty state.

On a miss ``table_fill`` sends one table read to media and blocks the lookup
until the response returns. No later request passes the miss. The table read
is queued ahead of the data write-backs that have not started, so that a miss
does not wait behind them. The entry returned is written into the way that
the Interface chapter gives, and the lookup is retried.

The table SRAMs are not cleared by the reset. After each core reset a sweep of
256 cycles writes each set to invalid, and the slice returns its first
request credits only after the sweep has ended. A write to ``TABLE_BASE``
starts the sweep again, because every cached entry then belongs to the old
table, and the lookups behind the write are redone once the sweep has ended.

Start-gap
---------

Each of the eight regions keeps a start pointer, a gap pointer and a 6-bit
write counter. The mapping of a region offset to a media block is given in the
Interface chapter, section Start-gap mapping. After every 64 writes to a region
one gap move runs. A region of size 1 does not move.

A gap move is a request in its own right. It enters match-and-issue with the
key of the block that it moves (the logical offset held at physical ``G - 1``,
or at ``N`` when ``G = 0``), so it is ordered against all allocations in the
same stage and neither can miss the other. The move then:

#. sets the migrating block at its decision, after which requests to that
   block stall,
#. takes a free entry at once if no entry holds the block and one is free,
   and otherwise leaves match-and-issue and waits in ``order_unit``, which
   triggers the write-back of any entry that holds the block,
#. once that entry has retired and an entry is free, takes the next free
   entry ahead of other allocations (no request is decided in that cycle),
#. reads the block into that entry's slot and writes it to the gap,
#. changes the pointers after the write's status response, which also releases
   the migrating block.

Requests to other blocks are decided while the move waits. No new entry can
take the migrating block, so the holder is the last entry of that block. A
move that waited in the lookup register instead could be locked out by a
request to its own block, which waits for the move (Models chapter, section
Counterexamples). A move that finds no free entry makes the lowest open entry
write back, as an allocation does.

With ``G > 0`` the move copies physical block ``G - 1`` to ``G`` and decrements
the gap. With ``G = 0`` it copies physical block ``N`` to 0, sets the gap to
``N`` and advances the start pointer modulo ``N``.

``STATUS`` bit 8 is high from the decision of the write that asks for a move
until the move has changed the pointers, including the cycle in which the
engine is idle between two moves. A move that is asked for before a flush
waits behind the flush at match-and-issue, because the engine loads its region
only while the lookup register is empty, so a move can start after the flush
has completed with no write following it.

The start and gap pointers are module metadata, held in registers of
``start_gap`` that a core reset clears. A core reset or a power loss without the
sequence of the Integration chapter (section Reset sequence), which saves the
pointers once bit 8 is low and writes them back after ``REGION_SIZE[r]``,
places every block that a gap move has moved wrongly. The lines of open blocks
that were not flushed are lost in either case. A write of ``REGION_START[r]``
or ``REGION_GAP[r]`` takes its value as written. The write count restarts at
0 after the reset, which only delays the region's next move by up to 63
writes.

Media protocol
--------------

The media channel is in order. Each outbound frame starts with a header beat,
and only a block write carries data beats. Four commands are used: block read,
line read, block write and table read. Each frame gets one response,
which is the data beats of a read or one status beat of a write. Data beats are
codewords of the (144,128) code, encoded on write-back and decoded as they
enter the slot. The bit fields, the code and the abort beat are given in the
Interface chapter.

A media read is issued only into the slot of its entry. With a read entry held
until its completion has left the slice, completion back-pressure reaches the
request credits, and no response can arrive without a slot to take it. This
matters because ``media_in`` has no ready.

``media_if`` records each frame that has been sent and has no complete
response. A frame that a core reset cuts short is ended with the abort beat and
gets no response. After a media reset the slice sends every recorded frame
again, and its media side starts with no owed beats. It relies on the media
device being reset with the channel, so that no beat of a frame from before
the reset arrives after it and no partly received write frame takes the first
frame sent again as data. That is the whole of what the replay needs from the
device.

Credit loop
-----------

A write holds its ``req_in`` slot the longest, since the slot is freed only
when the fourth word of the line is in the buffer. The loop below follows one
write from the spine register until the credit that it returns can be spent.
Edges are numbered as for the table-hit read.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 2
     - The top spends a credit and its spine register holds the first beat.
   * - 3
     - ``req_in`` captures the first beat. The spine register holds the second.
   * - 4
     - Table SRAM read. ``req_in`` captures the second beat.
   * - 5
     - Lookup register
   * - 6
     - Match-and-issue allocates the entry and its slot.
   * - 7 to 10
     - Words 0 to 3 of the line are written into the slot.
   * - 11
     - The slot is free and ``req_credit`` is driven high from its register.
   * - 12
     - The top's credit counter for the slice takes the credit.
   * - 13
     - The spine register can hold the next request to the slice.

The loop is 11 cycles. Three lines of ``req_in`` cover 12 cycles at one line
per four cycles, so credits do not limit a burst, with one cycle to spare. A
read frees its slot when it leaves ``req_in`` and has a shorter loop.

The count holds while line intake wins the buffer port. Intake has priority on
that port while ``req_in`` holds lines and the inbound media FIFO is less than
half full.

Throughput
----------

The buffer has one 128-bit port. A written line takes four port cycles to
enter its slot, so a slice accepts one line every four core cycles on a table
hit. That is a burst rate. The same port carries all other transfers into and
out of a slot, and each line crosses it twice.

.. list-table:: Port and channel use per unit of traffic
   :header-rows: 1

   * - Traffic
     - Buffer port cycles
     - Media channel
     - Limit
     - Core cycles per line
   * - Table-hit read, one line
     - 8 (4 words in from media, 4 out to the completion)
     - 4 inbound beats, 5.3 core cycles
     - buffer port
     - 8
   * - Full-block write, per block
     - 32 (16 words of intake, 16 write-back reads)
     - 17 outbound beats, 22.6 core cycles
     - buffer port
     - 8
   * - Partial write, one line per block
     - 32 (4 words of intake, 12 fill words, 16 write-back reads)
     - 18 outbound beats (block read header and block write frame), 23.9
       core cycles
     - buffer port
     - 32
   * - Gap move, per 64 line writes to a region
     - 32 (16 words in from media, 16 write-back reads)
     - 18 outbound beats (block read header and block write frame), 16
       inbound
     - buffer port
     - adds 0.5 per written line

A media beat is 128 data bits every 1.25 ns, which is 1.33 core cycles, so one
line takes 5.3 core cycles on the channel. The channel would therefore allow a
line about every 5.3 cycles for reads and every 5.6 cycles for full-block
writes, but the buffer port binds first in all three cases. Each written
block costs 32 port cycles whether it is full or partial, because intake and
fill together always write sixteen words. The sustained rate of a slice is
therefore one line per 8 core cycles for reads and full-block writes, and one
line per 32 core cycles for writes of one line per block, before the gap
moves that the writes cause.

At the top, write data crosses the host request port and read data the host
completion port, two beats a line, and each request or completion without
data takes one beat. For reads alone, or for full-block writes alone spread
over all slices, the host ports therefore bind at one line per two cycles,
while eight slices at one line per 8 cycles could take one line per cycle. A
stream with as many lines read as written takes 1.5 beats a line on each port
and is bound at two thirds of a line per cycle. For partial writes the slices
bind at a quarter of a line per cycle. A slice holds three request slots and
returns a credit up to 12 cycles after the request left the spine register,
so four lines sent to one slice back to back stall the spine for every slice.
Full-block writes that send the four lines of each block together are
therefore held to about a third of a line per cycle, and the host ports bind
only where the lines of a block are spread between requests to other slices.

The burst rate is held to its limit by the slice testbench figure
``issue_interval_cycles``, the mean number of core cycles between consecutive
accepted requests over a burst of ``PENDING_DEPTH`` table-hit requests (reads
and writes) to distinct blocks, started with an empty pending table and no
media traffic in flight. The limit is 4.0.

The sustained rate is measured by the workload runs of both testbenches, on a
warm table cache and with a media latency of 40 media cycles. Reads are of one
line, and one request pick in five is a write of all four lines of a block
instead of a read, so that lines read and lines written are equal in number.
Every block is mapped, and one of its lines is read before the measured part,
so every request is a table hit. Each block comes back only after every other
block of its working set, so no request waits on a pending entry of its own
block. The figure ``sustained_lines_per_cycle`` counts the lines sent over the
window from ``sustained_start_ns`` to ``sustained_end_ns``. The window leaves
out the first lines, which are sent while the pending tables fill, and ends
when the last request is sent.
The run fails if ``TABLE_MISSES`` changes over the sustained part, or if the
figure falls below its floor.

.. list-table:: Sustained workloads
   :header-rows: 1

   * - Testbench
     - Working set
     - Requests
     - Bound
     - Floor
   * - slice
     - 64 blocks, taken in turn
     - 512 picks, about 820 lines, window after the first 32 lines
     - 0.121 lines per cycle, buffer port (8.25 port cycles a line)
     - 0.081
   * - top
     - 24 blocks per slice, taken in turn, slices in turn one line each
     - 1,024 lines, window after the first 64
     - 0.667 lines per cycle, host ports (1.5 beats a line)
     - 0.444

In the slice, four reads and one block write of four lines take 64 port
cycles, and the four written lines add 2 port cycles for gap moves, which
gives 8.25 port cycles a line. The top's slices together would allow 0.97
lines per cycle, so the host ports bind. Each floor is two thirds of its
bound. The rest is left for the stalls that the bounds leave out: a pending
entry is held for the whole media latency of its read or write, so the
pending table of 10 entries runs nearly full, and at the top a slice without
a free request slot stalls the spine for the other seven.

.. list-table:: Measured on the RTL and testbenches of commit 627729b at depth 10, seed 1 (make bench-slice and make bench-top)
   :header-rows: 1

   * - Figure
     - Run
     - Limit
     - Result
   * - ``issue_interval_cycles``
     - slice testbench ``+test=workload``
     - at most 4.0
     - 2.33
   * - ``credit_loop_cycles``, from the spine pins to ``req_credit``
     - slice testbench ``+test=workload``
     - at most 12
     - 10
   * - ``sustained_lines_per_cycle``
     - slice testbench ``+test=workload``
     - at least 0.081
     - 0.101
   * - ``write_burst_interval_cycles``, writes to one slice through the top
     - top testbench ``+test=latency``
     - at most 4.0
     - 4.00
   * - ``table_hit_read_latency_cycles``
     - top testbench ``+test=latency``
     - at most 9
     - 9
   * - ``host_lines_per_cycle``
     - top testbench ``+test=workload``
     - none
     - 0.248
   * - ``sustained_lines_per_cycle``
     - top testbench ``+test=workload``
     - at least 0.444
     - 0.495
   * - ``host_lines_per_cycle_with_misses``
     - top testbench ``+test=misses``
     - none
     - 0.125

The burst of the slice run is half reads, which use no intake, so it runs
faster than one line per four cycles. A burst of writes alone through the top
runs at exactly four cycles, which is the rate that three request slots allow
with the credit loop counted above. The latency figure is read at the media
port, after the FIFO crossing, and can only overstate the edge at which the
command enters the FIFO, so it bounds the eight edges of the table above
without confirming them. Sign-off's bench check runs the same testbenches in
Verilator (``signoff run signoff/media_slice.toml --only bench`` and the same
for ``media_top``, at commit 627729b) and gives 0.098 and 0.497 for the two
sustained figures.

The stalls were counted over each window by a monitor added to a copy of the
testbench at commit 627729b, run as ``+test=workload`` in the simulator.

.. list-table:: Where the sustained windows lose cycles
   :header-rows: 1

   * - Count over the window
     - Slice
     - Top
   * - Core cycles, lines sent
     - 7,692, 780
     - 1,939, 960
   * - Buffer port busy
     - 6,363 (82.7%), 8.16 cycles a line
     -
   * - Pending entries valid, mean of 10
     - 9.7
     -
   * - Lookup waits for a free pending entry
     - 4,828 (62.8%)
     -
   * - Host request port busy
     -
     - 1,440 beats (74.3%)
   * - Host request port held for want of a slice credit
     -
     - 499 (25.7%)

The slice's pending table is nearly always full, so the port idles in the
cycles in which every entry waits on media. At the top every cycle of the
request port is either used or held because the slice at the head of the spine
has no free request slot.

Resets of one domain
--------------------

The two domains can be reset alone, with the reset held as the Interface
chapter requires (section Resets). No port accepts a transfer while the logic
behind it is in reset: ``host_req_ready`` is low, no request credit is
returned, and the outbound media valid is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Clears the top and the core side of all slices, pending entries and
       open blocks included. Lines in open blocks that were not flushed are
       lost. The media side of each slice ends a block write frame cut short by
       the reset with an abort beat, and discards the responses of all frames
       sent before the reset, which it has counted. The start and gap pointers
       are cleared, and in ``final`` the key registers too. After the reset
       the table sweep runs, and only then are the first request credits
       returned.
   * - ``mediaN_rst_n`` alone
     - Pauses slice N's media traffic and resets the media device's side of
       the channel. The core side keeps its pending table. After the reset it
       sends again, in the original order, each frame that has no complete
       response, and discards any partly received response. The host sees
       only latency.
   * - Both
     - Full reset of the slice, as after power-up

The host flushes before a core reset. A configuration write to ``FLUSH``
completes only once no block is open and all write-backs have their responses, in
the manner of a global persistent flush. The sequence is given in the
Integration chapter.

Ordering and replay are model-checked in Murphi before the RTL of
``order_unit`` and ``media_if`` is written. What the models cover and leave out
is given in the Models chapter.

Choices seen only as order or timing
------------------------------------

Some choices of the RTL show at the ports only as the order or the timing of
transfers, which the Interface chapter leaves free. The testbenches accept
every outcome of these choices, so an RTL that chose otherwise would pass them
as well.

.. list-table::
   :header-rows: 1

   * - Choice
     - Seen at the ports as
     - Why it is free
   * - ``cpl_out`` takes the ready completions of a slice in turn from a
       rotating start.
     - The order of completions
     - Each completion carries its tag, and completion order is free
       (Interface chapter, case "Completion order"). The rotation only spreads
       the wait among the completions that are ready together.
   * - The command scheduler takes a block write only once no line intake of
       its entry is pending.
     - The cycle in which the block write's header reaches the media port
     - The buffer port grants line intake ahead of the write-back reads, so
       every data word of the frame is read after the intake has ended even
       if the header left earlier. The rule is held by the assertion
       ``write_after_intake``.
   * - In ``base`` the entry taken for another block must also hold its media
       address, which is written one cycle after a write allocates the entry.
     - Which open block is written back, when the lowest one was allocated in
       the cycle before
     - The write-back trigger waits for the media address in either case, so
       an entry taken one cycle early is written back with its own address
       and only the choice of block changes, which is seen only as latency
       (Interface chapter, case "Full pending table").
   * - An SRAM wrapper's chip enable is high only in a cycle with an access.
     - Nothing
     - Read data is used only in the cycle after a granted read of the buffer
       (``fetch_data_valid``, ``wb_data_valid``) or after a table read, so a
       read in an idle cycle would reach no output. The enable saves power
       only.

Revision final
--------------

Revision ``final`` adds a keyed three-round Feistel randomizer on each region's
block offset, ahead of start-gap. It is a patch on the frozen RTL
(``eco/rtl/final.patch``), which ``make final-rtl`` applies to a copy in
``build/final/rtl``. Every rule of this chapter and of the Interface chapter
holds in both revisions unless it is marked as ``final`` only, and nothing in
``base`` changes. The round function, the split of the offset and the key
registers are given in the Interface chapter (sections Randomizer and
Configuration registers). Key handling waits on the qualification of the
module's customer, so the first samples ship as ``base``.

The pending table and the migrating block stay keyed by the table entry, ahead
of the randomizer, so match-and-issue and its one-cycle decision are the same in
both revisions.

Randomizer pipeline
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Contents
   * - 6
     - Match-and-issue
     - Decision as in ``base``. The request registers beside ``start_gap``
       take the decision's outputs, the region offset, the region as a one-hot
       value and the region's width ``w`` (5 bits, from its size).
   * - 7
     - Randomizer stage 1
     - Round 1, with ``K1`` of the request's region
   * - 8
     - Randomizer stage 2
     - Round 2, with ``K2``
   * - 9
     - Randomizer stage 3
     - Round 3, with ``K3``, which gives ``R``
   * - 10
     - Randomizer stage 4
     - The two start sums of ``R`` that ``base`` forms from ``L``, with the
       start pointer and size of the request's region. Gap and region base are
       registered.
   * - 11
     - Mapping register
     - Gap compare and region base sum, as in ``base``
   * - 12
     - ``media_if``
     - Media command written into the outbound FIFO

Stages 1 to 3 are the module ``randomizer``. Each stage selects its round key
from the eight key registers by the one-hot region, which leaves no decode
ahead of the sum. It takes its halves by fixed wiring with a mask decoded from
``w`` and needs no shifter. A round is an 8:1 key select, a sum of at most
14 bits and an XOR, estimated at about 600 ps with clock-to-output, setup,
uncertainty and OCV. Stage 4 stays in ``start_gap``. It selects the start
pointer, size, gap and base of the request's region with its own one-hot
select, because the shared region select follows the lookup register, which
holds a later request by then. The stages have no stall and advance in every
cycle, as the mapping register does in ``base``.

In ``base`` the start sums are formed from the lookup register in the decision
cycle. They take most of a cycle (811 ps into ``wrapped_q`` at the first
placement, run record "First placement of the slice"), and in ``final`` they
need ``R``, so they move into stage 4. The decision cycle then only loads the
request registers that ``base`` already has beside ``start_gap``, which carry
the decision out of ``order_unit``, and nothing is added to the decision path.

``table_hit_read_latency_cycles`` counts, in ``final``, the ``core_clk`` edges
from the edge that loads the input register of ``host_rx`` to the edge that
writes the command into the outbound FIFO of ``media_if`` (its write enable
``out_write``). It must be at most 13. The top testbench reads it at the media
port, as in ``base``: the count runs to the last core edge before the media
edge two cycles ahead of the command's launch, which can only overstate the
FIFO write, and the smallest count over reads at four phases of the media
clock is kept. A first form of the testbench watched ``out_write`` inside the
slice through a ``bind``, which gave 12 at each of eight phases (commit
2c6c02c); sign-off's design check refuses a testbench that reaches inside the
design, so the port reading stands, and gives 13. The figures of ``final`` are
given below beside those of section Throughput.

.. list-table:: Measured on the RTL and testbenches of revision final at commit 2c6c02c, depth 10, seed 1 (make bench-slice-final and make bench-top-final)
   :header-rows: 1

   * - Figure
     - Run
     - Limit
     - ``final``
     - ``base``, commit 627729b
   * - ``table_hit_read_latency_cycles``
     - top testbench ``+test=latency``
     - at most 13 (9 in ``base``)
     - 12 at each of eight phases of the media clock, watched at the FIFO's
       write enable; 13 read at the media port with the testbench of
       ``eco/tb/final.patch`` now
     - 9, read at the media port
   * - ``write_burst_interval_cycles``
     - top testbench ``+test=latency``
     - at most 4.0
     - 4.00
     - 4.00
   * - ``issue_interval_cycles``
     - slice testbench ``+test=workload``
     - at most 4.0
     - 2.33
     - 2.33
   * - ``credit_loop_cycles``
     - slice testbench ``+test=workload``
     - at most 12
     - 10
     - 10
   * - ``sustained_lines_per_cycle``
     - slice testbench ``+test=workload``
     - at least 0.081
     - 0.103
     - 0.101
   * - ``sustained_lines_per_cycle``
     - top testbench ``+test=workload``
     - at least 0.444
     - 0.504
     - 0.495
   * - ``host_lines_per_cycle``
     - top testbench ``+test=workload``
     - none
     - 0.279
     - 0.248
   * - ``host_lines_per_cycle_with_misses``
     - top testbench ``+test=misses``
     - none
     - 0.118
     - 0.125

The four stages add four cycles to the life of every pending entry, which was
estimated to lower the sustained rate of the slice by about 3%. The slice
workload gives 0.103 lines per cycle instead, against 0.101 in ``base``. The
difference has not been analysed.

Configuration writes and keys
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``final`` the keys are read at edges 7 to 9 and the pointers and region base
at edge 10, up to four cycles after the decision. A configuration write
therefore waits at match-and-issue until the request registers and the
registers of stages 1 to 4 hold no request, and then takes effect as in
``base``. The mapping register is not waited for, because it reads only what
stage 4 has registered. The requests behind the write wait with it. This costs
at most five cycles, and a configuration write still takes effect after every
earlier request and before every later one.

The refusal of a key write (Interface chapter, section Configuration
registers) is decided in the cycle in which the write would take effect, after
the stages have drained, so the pending table that it reads has no allocation
in flight. Because no request is in the stages when a key changes, the three
rounds of a request always use one key set.

``KEY[r]`` holds ``K3`` in bits [45:32] of the write data, while ``base`` carries
only bits [31:0] of configuration data from ``req_in`` through the table lookup
to match-and-issue. In ``final`` that path (``next_data``, ``rd_data`` and
``lookup_data``) is 46 bits wide, which adds 28 flops.

Mapped flag
~~~~~~~~~~~

The mapping register writes an entry's media address five edges after the
decision, where ``base`` writes it one edge after, so the one-cycle hold-back of
section Match-and-issue does not cover the gap. Each pending entry has a mapped
flag (``phys_valid`` in ``order_unit``), which is cleared at allocation and set
when the mapping register writes the entry's media address. ``base`` already
has the flag, and there the write-back trigger and the choice of the entry to
evict wait for it. In ``final`` neither waits. The command scheduler instead
takes no media command of an entry (fill, line read, block write, move read or
move write) before the flag is set. A trigger raised earlier changes the
entry's state at once, and its command waits in the scheduler. The request's
own command is taken from the mapping register in the cycle in which it writes
the address, as in ``base``, and does not pass the scheduler.

A trigger can come before the mapping, for example from an allocation that
needs the entry of the lowest open block or from a flush. A flush triggers the write-back of
every open entry in each cycle in which it stands in the lookup register,
including the cycles in which it waits for the stages to drain, so it can
trigger an entry allocated just before it.

Gap moves
~~~~~~~~~

The engine loads the three keys of its region once, together with the region's
pointers, and forms the region offset held at physical ``G - 1`` (``N`` at
``G = 0``) as in ``base``. In ``final`` that offset is ``R``. The engine
applies rounds 3, 2 and 1 to it with a round circuit of its own, one round a
cycle in the state ``MOVE_UNMIX``, and the move enters match-and-issue with the
resulting ``L``. Each move therefore takes three cycles more than in ``base``
before it enters match-and-issue. ``STATUS`` bit 8 is high from the decision of
the write that asks for the move, so no key write is accepted from then until
the pointers have changed. The move's source and destination are the physical
blocks that the engine forms from the pointers, as in ``base``, and they are
never formed again through the forward rounds.

As in ``base``, the engine loads its region only in a cycle in which the lookup
register is empty. Requests that reach match-and-issue back to back hold the
move off for as long as they last, and bit 8 stays high meanwhile. Key writes
sent back to back do the same, and every one of them is refused.

Assertions
~~~~~~~~~~

The RTL of ``final`` adds the assertions below to those of section
Match-and-issue, and every run of the ``final`` testbenches checks them.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Rule
   * - ``round_keys_stable``
     - ``randomizer``
     - The keys of a request's region do not change over the cycles in which
       its three rounds read them.
   * - ``move_source_maps``
     - ``start_gap``
     - When the move enters match-and-issue, its source equals the start-gap
       mapping of the forward rounds of its region offset, under the keys and
       pointers loaded at the move's start.
   * - ``mapped_before_command``
     - ``order_unit``
     - Every media command that the command scheduler takes finds the mapped
       flag of its entry set.

Placement and verification
~~~~~~~~~~~~~~~~~~~~~~~~~~

The randomizer adds about 8% of slice logic. It is made as an ECO of the
frozen ``base`` database, in the same outline, with the same pins and in the
same top floorplan, and the utilization of ``final`` is counted from its
synthesized netlist, as the Floorplan and clocking chapter gives (sections
Slice outline and Standard-cell regions). The round keys are held to 14 bits
so that the whole fits within the limit of 56%. The RTL change is a patch that
the build applies to a copy, so that the ``base`` RTL and scripts stay as they
are, and the ECO has a sign-off configuration of its own with the same limits
and a frozen check against the routed ``base`` slice.

The ECO (``make final-slice-route``, stages in ``eco/eco.mk``) works on the
routed ``base`` database:

* The patched RTL is synthesized with the ``base`` script, its flops are
  swapped to scan flops by the ``base`` script, and the netlist is stitched
  into the ``base`` chains: every ``base`` flop keeps its place, and the new
  flops of the core clock form one run after the last ``start_gap`` flop,
  which the ECO then puts in order by place.
* The layout tool's netlist update keeps every cell and wire that still serves
  and brings in the new cones: 2,602 cells, with 255 ``base`` cells that the
  new netlist no longer uses taken out.
* With every ``base`` cell locked, the new cells are spread by the placer and
  legalised into the free sites around their pins, as the open-site mode does
  in "What's the difference between occupied_site, open_site and
  freeze_silicon physical ECO modes?" (section Technical Explanation). They
  take free sites across the southern half of the slice, around
  ``start_gap``, ``cfg_slice`` and ``table_cache``, and not only the box
  beside ``start_gap`` that the plan named, since that box holds about 720 um2
  of free sites for about 600 um2 of new cells, and filled so far it left
  global routing over its capacity (run record "Revision final: the ECO on the
  routed base slice").
* The new clock gates and the new flops without a gate get clock trees of
  their own on one branch from the root net, so that no ``base`` leaf takes a
  new sink; the ``base`` tree keeps its cells.
* New cells are kept off the M1 and M2 wires of the port nets while they are
  placed, since a new flop under such a wire shorts its M2 obstruction into
  it.
* Nets whose pins did not change keep their ``base`` wires; the others are
  routed again. Repair then works on the extracted layout with the ``base``
  cells in their places. It leaves the port nets and the cells on them as
  they are, so that a repair on a port's path lies behind its first cell.
* The router moves wires of nets that it does not route where it clears
  markers, the port nets' too. The port nets therefore get their ``base``
  wiring back after repair, held as special wire while the nets that cross
  them are routed again, and the ``base`` finishing stage then fills the
  rows. The slice's abstract is thus the same in both revisions at every pin,
  the wire that continues each pin included (Integration chapter, section
  Pins).

.. list-table:: Synthesis of the slice with make slice-synth at commit 2c6c02c, for final with SLICE_RTL set to the files of build/final/rtl
   :header-rows: 1

   * - Figure
     - ``base``
     - ``final``
   * - Cells
     - 26,156
     - 28,353
   * - Flops
     - 10,330
     - 10,933
   * - Standard-cell area, each flop at its scan flop
     - 5,519 um2
     - 5,930 um2
   * - Utilization over 10,833 um2 (limit 56%)
     - 50.95%
     - 54.74%

Of the 603 added flops, the key registers take 336 (eight of 42 bits) and the
three round stages about 145. The request registers, stage 4, the move
engine's keys and round and the wider configuration data take the rest. The
plan estimated about 520 flops and 300 um2, and the synthesized netlist adds
411 um2.

The reference model of ``final`` computes every media block from the formulas
of the Interface chapter, and the testbenches of ``final`` compare each media
address with it, so a randomizer that ignores its keys or runs its rounds out
of order fails. The benches and the models of ``final`` are a patch on ``tb/``
and ``model/`` (``eco/tb/final.patch``), which ``make final-tb`` applies to a
copy. Every ``base`` run, ``+test=region_size`` included, runs in ``final`` as
well. The runs and checks of ``final`` are listed in the Design review chapter
(DR-18 to DR-29) with their results. Mutants, coverage, gate-level
simulation, equivalence and every layout check run in the sign-off
configurations of ``final`` (``signoff/media_slice_final.toml`` and
``signoff/media_top_final.toml``); the README gives their state.

RTL freeze
----------

The RTL of revision ``base`` was frozen at commit 5e7f0f9. Both levels were
routed and run through sign-off from it, and the benches reach 99.8% of lines
and 99.4% of branches in the slice and 99.6% and 98.4% at the top, with no
exclusion. From the freeze on, the landing
checks hold coverage too, and every change of the RTL must give its reason
from a sign-off report, a review finding or a failing test.

The RTL changed after the freeze as follows.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 72cc113
     - The abort beat has ``p1`` low (bits [143:136] zero) instead of all 144
       bits high.
     - Review finding: the beat of all ones has the syndrome of a
       single-symbol error in data symbol 9, so one symbol error on the
       channel turns a data word into an abort beat or back.
   * - 72cc113
     - ``REGION_SIZE[r]`` refuses a size that is neither zero nor a power of
       two with status 2 and no change.
     - Review finding: the randomizer of ``final`` maps two blocks to one
       place unless the region size is a power of two.
   * - 72cc113
     - ``STATUS`` bit 8 is also high while a move is asked for and the
       engine has not yet started it.
     - Review finding on pointer loss at a core reset: the engine is idle for
       one cycle between two moves, so a read in that cycle reported no move
       while one was still to start, and the pointers saved after it could be
       old.
   * - 4199631
     - A line that entered its slot with an uncorrectable word is written to
       media as poisoned words (a gap move's read now counts too).
     - Failing test (slice bench ``poisoned_line``): such a line was written
       back as clean codewords, and later reads returned the damaged data
       with status 0.
   * - 4199631
     - Completion credits given at the two edges in which the reset
       synchronizer still holds the top in reset are counted.
     - Failing test (top bench ``credit_after_reset``): a credit at the first
       edge after ``core_rst_n`` rose was lost, and a later read never
       completed.
   * - 4199631
     - The error bits of an inbound frame start again at its first beat.
     - Failing test (slice bench ``cut_read_error``): a response cut by a
       media reset kept its first copy's errors, so clean data returned with
       status 1.
   * - 4199631
     - The read stage does not advance in the cycle in which a new
       ``TABLE_BASE`` takes effect.
     - Failing test (slice and top benches ``table_base_sweep``): the request
       behind the write was looked up during the sweep, its fill was lost and
       ``TABLE_MISSES`` counted one too many.
   * - 4199631
     - New writes wait while a region that has a move asked for and not
       started has counted 61 more writes.
     - Failing test (slice bench ``move_backlog``): one request bit per region
       dropped an ask that came while the engine was busy, so 30 moves ran
       for 32 asked.
   * - ca81bad
     - A write that merges into a block in the cycle in which its fill ends
       keeps the fill's uncorrectable lines poisoned.
     - Failing test (slice and top benches ``fill_merge_poison``): the merge
       took the place of the fill's poison bits, so such a line was written
       back as clean codewords and a later read returned status 0.

The frozen outlines follow from the 51% starting utilization of the slice and
from the top's arrangement of slices, channels, spine and media strips, as the
Floorplan and clocking chapter derives them.

.. list-table:: Frozen outlines
   :header-rows: 1

   * - Level
     - Die width
     - Die height
     - Die area
   * - ``media_slice``
     - 127.872 um
     - 127.980 um
     - 16,365 um2
   * - ``media_top``
     - 542.592 um
     - 322.110 um
     - 174,774 um2

Each sign-off configuration holds its level to this area as a goal on
``die_area_um2``.
