Models
======

The ordering and replay rules of the slice are checked by two Murphi models
before the RTL of ``order_unit`` and ``media_if`` is written. The message model
(``model/murphi/media_message.m``) holds the media channel between the core
side of ``media_if``, its media side and the media device. The pipeline model
(``model/murphi/media_pipeline.m``) holds match-and-issue cycle by cycle with
the pending table and start-gap. Both are explicit-state models for rumur
(Debian package ``rumur``). ``make model`` generates, compiles and runs them
under ``build/model/``, and ``make model-faults`` runs their seeded faults.
Neither target runs in CI.

Every model works at the smallest size at which requests meet. A model passes
when rumur reports no error: no failed check, no deadlock and every cover
property reached.

Message model
-------------

The core side holds one pending entry per block. A host read or write passes a
request credit and the one-line request slot, then takes the entry of its
block, or waits in the slot while that entry is busy. The entry queues one
frame: a block read for a read, or a block write of the slot for a write. The
core side pushes the frame beat by beat into the outbound FIFO. The media side
forwards beats to the media device, which answers every whole frame in order
through the media side into the inbound FIFO. A read entry keeps its slot until
its data has arrived and its completion has left with a completion credit. A
write entry retires on its status beat and on its completion.

Resets of both domains are modelled with their synchronizers, as separate
steps for assertion, for the other side seeing it, for release and for the
other side seeing the release. A run may stop resets and new requests at any
point, and from then on every state must drain to idle.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Blocks and pending entries
     - 2 (one entry per block)
     - ``PENDING_DEPTH``
   * - Read response
     - 2 data beats
     - 16 (block) or 4 (line)
   * - Block write frame
     - header and 1 data beat
     - header and 16 data beats
   * - Outbound FIFO
     - 2 beats
     - RTL depth
   * - Inbound FIFO
     - 4 beats (every owed beat)
     - RTL depth
   * - Frames held by the device
     - 2
     - device depth
   * - Request slots and credits
     - 1
     - 3
   * - Completion credits
     - 1
     - 255
   * - Data values
     - 2, alternating per block
     - 128 bits a word

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - Error reported
   * - A response beat is paired with the oldest frame without a response,
       and carries that frame's identity (a ghost field)
     - ``response paired with the wrong frame``, ``response beat with no frame
       awaiting it``, ``status beat for a read frame``, ``data beat for a write
       frame``
   * - The media side receives a beat only while it owes one
     - ``response beat with nothing owed``, ``discard within owed beats``
   * - The device receives a header only between frames, a data beat or an
       abort beat only inside a write frame
     - ``device received a header inside a write frame`` and the like
   * - Frames reach the device in the order of the core side's list, once
       each since the last media reset
     - ``frame delivered ahead of an older frame``, ``frame delivered twice
       without a media reset``
   * - An inbound beat always has a place, in the slot of its entry
     - ``inbound fifo overflows``, ``read data arrived with nowhere to go``
   * - Media holds the data of a write when its status beat arrives
     - ``media does not hold the data of an answered write``
   * - A read returns the latest write accepted before it (unchecked after a
       core reset until the block is written again)
     - ``read returned data other than the latest write``
   * - Request credits never exceed the free request slots
     - ``request credits match free slots``
   * - Once faults stop, every state drains to idle
     - ``deadlock``

The message model leaves out table reads and line reads, which have the frame
shape of a block read, and the status bit of a write. It holds one value per
block instead of data words, and no merges or entry states (the pipeline model
holds those). It has no timing. Its inbound FIFO holds every owed beat, so the
depth of the RTL FIFO, which rests on the drain rate, is not checked.

Pipeline model
--------------

One step of the model is one core cycle. The lookup register holds the request
that reaches match-and-issue. In each cycle the model decides on that request
against the table as it stands at the start of the cycle, may take one
response from the media, and may start the write-back or fill of one open
entry. All three take effect at the end of the cycle. A new request enters the
lookup register when the old one has been decided.

An entry is in one of the states free, open, reading, filling, writing back,
move read and move write, and holds written, present and waiting masks over its
lines, the data of its slot, the line of a line read in flight and its media
address. Requests act on entries as the Specification chapter states in
section Pending entries. The spare entries and the select flag are registers
loaded as in the RTL. The first spare is the lowest free entry, the second is
the lowest free entry other than the one picked in the same cycle, and the
flag records whether the cycle allocated. The gap move is
a request of the lookup register with the key of the block at physical
``G - 1`` (``N`` at gap 0). Start and gap pointers change on the status of the
move write. The media answers commands in order, one whole response at a time.

A ghost copy of memory holds the latest accepted write of every line. Only
line 0 of one block, chosen at the start, carries data. Every other line holds
0 throughout, and requests to it still pass the pipeline. All lines are handled
alike, so a fault that corrupts any line shows on the chosen one in some run.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Two-block size
     - Three-block size
   * - Blocks in the region
     - 2 (3 physical)
     - 3 (4 physical)
   * - Lines a block
     - 2
     - 1
   * - Pending entries
     - 2
     - 3
   * - Requests
     - read and write of every line, gap move
     - read and write of every line, gap move
   * - Media address of an entry
     - at the decision, or in any later cycle in ``final``
     - at the decision, ``base`` only

The three-block size is cut to one line a block, so it has no fills and no
line reads of open entries. An earlier form of the model with three blocks,
three entries and two lines, even without gap moves, had not finished after 15
minutes, with 14 million states explored. The two-block size holds those
cases.

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - Check
     - Error reported
   * - An allocation takes a free entry
     - ``valid entry allocated again``
   * - No two valid entries hold one block
     - ``one entry per block``
   * - A read returns the latest write accepted before it, from the slot or
       after its line arrives
     - ``read hit returned data other than the latest write``, ``read returned
       data other than the latest write accepted before it``
   * - A block written to media equals the latest writes of its lines
     - ``block written to media differs from the latest writes``
   * - Media holds the latest data of every block that has no entry, through
       every gap move
     - ``media holds the latest data of every block without an entry``
   * - A read waits only on the line read or fill of its own entry, and every
       entry waiting on media has its command queued
     - invariants of those names
   * - A response finds its entry in the matching state
     - ``line data for an entry with no line read`` and the like
   * - Some cycle can change the state (no deadlock)
     - ``deadlock``

Cover properties confirm that both sizes reach every entry valid, an
allocation in the cycle after an allocation, an allocation of a retired entry
in the cycle after an allocation, a read waiting on a filling entry
with a written line, a line read of an open entry, a move waiting for a free
entry, a request waiting on the migrating block and a wrap at gap 0.

The pipeline model leaves out beats, FIFOs, resets and completion credits
(completions leave at once), the table cache and its misses, the flush and
configuration requests. ``IDLE_LIMIT`` and the 64-write counter are not
counted: a write-back or fill may start on any open entry without a line read
in flight, and a move may start, in any cycle. The ``final`` randomizer is
left out, because the pending table and the migrating block are keyed ahead
of it.

The model gives an entry its media address at the decision, which holds for
``base``, where the mapping follows one edge later and the one-cycle hold-back
covers it. The model of ``final`` is a patch on it (``eco/tb/final.patch``,
applied by ``make final-tb``) and is run by ``make model-final``. In that
model the mapping register may write, in any cycle, the media address of one
allocated entry that has none yet, so the address arrives in some cycle after
the allocation. This covers the delay of five cycles in the RTL and every
other delay. A command of an entry without its address waits and is queued in the
cycle in which the address is written. An entry holds at most one waiting
command, and a second one is reported as ``two commands of one entry wait for
its mapping``. Two cover properties are added, a write-back or fill asked for
before the mapping and a line read of an open entry before its mapping.

``make model-final`` runs the two-block size only. A run of the three-block
size of ``final`` had not finished after 15 minutes and was stopped, so the
mapping delay is not checked with three entries and three blocks.

Counterexamples
---------------

The message model gave no counterexample under the rules of the Specification
chapter and the decisions below. The pipeline model was run with each rule
below as the Specification chapter states it, or as the plan can be read for
the gap move, and each run gave the sequence shown. The model now holds the
fixed rule, and the failing form stays in the model as a seeded fault. Cycles
are match-and-issue cycles. The RTL holds the model's fix for the spare select
only. For the other three it holds a different form, given after each fix and
in the Specification chapter, which the model does not check. Each sequence is
driven at the slice's ports by a run of the hazard testbench
(``tb/media_slice_hazard_tb.sv``, ``make bench-slice-hazards``).

**Spare select after a retirement.** Select rule of the plan: the two lowest
free entries, the second taken when the previous cycle allocated. Two entries,
two blocks.

#. Cycle 1: a read of block 0 reaches match-and-issue and allocates entry 0,
   which issues a line read. The spare registers are loaded from the table
   at the start of the cycle: entries 0 and 1.
#. Cycle 2: the line read is answered and entry 0 retires. Nothing is
   decided. The spares are loaded as entry 1 and none, because entry 0 was
   still valid at the start of the cycle.
#. Cycle 3: a second read of block 0 finds no entry, and the previous cycle
   did not allocate, so it takes the first spare, entry 1. The spares are
   loaded as entries 0 and 1.
#. Cycle 4: a read of block 1 finds no entry, and the previous cycle
   allocated, so it takes the second spare, entry 1, which is valid.

Fix, in the model and the RTL: the second spare is the lowest free entry
other than the one picked in the same cycle, and it is taken when the previous
cycle allocated. In step 3 the second spare becomes entry 0, which step 4
takes. The hazard testbench run ``+test=spare_select`` retires a held entry in
each cycle around two allocations in a row.

**Request against the response of its entry.** Both take effect in one cycle,
as stated. Two entries, two blocks.

#. Cycle 1: a write of block 0 line 0 allocates entry 0 (open).
#. Cycle 2: the idle trigger starts a fill of entry 0, because line 1 is
   missing.
#. Cycle 3: a read of block 0 line 1 finds entry 0 filling with line 1 absent
   and is set to wait for the fill. In the same cycle the fill response ends,
   serves the reads that were waiting at the start of the cycle, and moves
   the entry to writing back. The new read is left waiting on an entry that
   will never fill again.

A write that merges into a filling entry in the cycle of its fill response is
lost in the same way, because the block write takes the slot before the merge
(a run with the read of step 3 held back gave this). Fix in the model: a
request that matches an entry whose media response ends in the same cycle
waits one cycle at match-and-issue. Form in the RTL: a read of an absent line
of a filling entry is never registered as waiting. It stays in the lookup
register and is decided again each cycle. A write may merge into a filling
entry in the cycle in which the fill ends, and its block write is taken only
after the merged line is in the slot. The hazard testbench run
``+test=fill_response`` lands a read or a write in each cycle around the end of
a fill, at three media latencies.

**Write-back start against a merge.** Both take effect in one cycle, as
stated. Three entries, three blocks, one line a block.

#. Cycle 1: a write of block 0 allocates entry 0 (open, all lines present).
#. Cycle 2: a second write of block 0 merges into entry 0, and in the same
   cycle the idle trigger starts the write-back of entry 0 from the slot as
   it stood at the start of the cycle.
#. Cycle 3: the block write is answered and entry 0 retires. Media holds the
   first write, and the second, already completed, is lost.

In the two-block size the same fault starts a fill and a line read of one
entry in one cycle, so two commands of one entry are in flight. Fix in the
model: a write-back or fill starts only in a cycle in which match-and-issue
neither merges into that entry nor issues a command for it. Form in the RTL: a
decision that touches an entry holds back that entry's write-back trigger and
retirement by one cycle, an entry has at most one media command, and a block
write is taken only after every merged line is in the slot. The hazard
testbench run ``+test=write_back_start`` sends a write or a read of a missing
line in each cycle around the idle limit of its block, and a write or a line
read behind a table miss against the write-back of a full block.

**Gap move that leaves the stage.** The move sets the migrating block and
leaves match-and-issue while an entry holds its block, then enters again to
take an entry. Two entries, two blocks.

#. Cycle 1: a read of block 1 allocates entry 0 (reading).
#. Cycle 2: the gap move, whose block is block 1, finds entry 0, sets the
   migrating block and leaves the stage. The line read is answered in the same
   cycle and entry 0 retires.
#. Cycle 3: a read of block 1 enters the lookup register and waits on the
   migrating block. The move cannot enter the stage to take its entry, because
   the read holds the lookup register, and the read waits for the move.
   Nothing can change the state again.

Fix in the model: the move holds match-and-issue from its decision until it
has taken an entry. It waits there while an entry holds its block or no entry
is free, and the requests behind it wait too. A move that wants a block also
triggers that block's write-back, so the wait is bounded. Form in the RTL: the
move leaves match-and-issue at its decision and waits in ``order_unit``, which
writes back the entry that holds the block and then gives the move the next
free entry ahead of other allocations. Requests to other blocks are decided
meanwhile. The hazard testbench run ``+test=gap_move`` triggers moves whose
block has an open entry or a line read in flight, with requests to the block
behind the move.

Decisions
---------

The models had to fix the rules below, which the Specification and Interface
chapters leave open. Each holds in the models and must hold in the RTL.

#. Both asynchronous FIFOs are emptied by a reset of either domain, asserted
   asynchronously on both sides. No beat is written to or read from a FIFO
   while either side is in reset or has not yet seen the other side's reset
   end.
#. Each side sees the other side's reset before that reset ends. The
   four-cycle minimum of section Resets of the Interface chapter and the
   two-stage synchronizers give this.
#. A media reset also resets the media device's side of the channel. It drops
   every frame that it holds, a partly received write frame included, answers
   none of them and sends nothing for them after the reset. It may already
   have carried out any of them, which the replay repeats with the same data,
   because no request to the block is accepted in between. The Interface
   chapter gives this rule as part of the media protocol (section Media
   framing).
#. The media side counts owed response beats by whole frames. A read counts
   its data beats when its header is forwarded, and a block write counts its
   status beat when its last data beat is forwarded. Each inbound beat takes
   one off the count, and a media reset clears it.
#. When the media side sees a core reset it discards as many inbound beats as
   it then owes. Beats that arrive while the core side is in reset are
   dropped with the inbound FIFO, and they also leave the count. An abort beat
   is sent before any beat of a later frame and needs no room at the device.
#. When the core side sees a media reset it stops writing and reading the
   FIFOs, marks every frame without a complete response as unsent, and
   discards a partly received response. It sends again, from the oldest
   frame, once it has seen the reset end.
#. A read entry keeps its slot until its data has arrived and its completion
   has left, and a write entry until its status beat has arrived and its
   completion has left.
#. An entry has at most one media command in flight. A read of an absent line
   waits while another command of its entry is in flight, including a read of
   the line that is being read.
#. A write-back takes the slot as it stands at the start of the cycle in which
   it starts. In the RTL a merged line reaches the slot over the four cycles
   after its decision, so the block write is taken only after every merged
   line is in the slot.
#. The media address of an entry is mapped once, when the entry is
   allocated in ``base`` and in a later cycle in ``final``, and no command of
   the entry is taken before it. The pointers change only on the status of a
   move write, and requests to the moving block wait until then.

Seeded faults
-------------

``make model-faults`` builds each fault below from the model by setting its
constant ``FAULT``, runs it on one thread so that the first error found is
always the same, and fails unless the run reports the error listed. The
pipeline faults run at the two-block size. ``make model-final-faults`` builds
pipeline faults 1 to 10 from the model of ``final`` in the same way. Fault 10
exists only there. Fault 3 reports another error there, because the second
command of the entry is found while both commands wait for the entry's
mapping.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Error reported
   * - message 1
     - Owed beats counted at the header, so a cut write frame is counted
       (design review DR-11)
     - ``deadlock``: a discard is left that no beat will take
   * - message 2
     - No abort beat after a cut write frame
     - ``deadlock``: the device waits for the rest of the frame
   * - message 3
     - A read entry retires on its response, and its data waits in a
       one-completion buffer (design review DR-08)
     - ``read data arrived with nowhere to go``
   * - message 4
     - The core side does not rewind after a media reset
     - ``device received a data beat outside a frame``
   * - message 5
     - A media reset leaves the owed-beat count standing
     - ``deadlock``
   * - pipeline 1
     - The plan's spare select, the second-lowest free entry taken when the
       previous cycle allocated (design review DR-01)
     - ``valid entry allocated again``
   * - pipeline 2
     - No wait for an entry whose response ends in the same cycle
     - ``reads wait only for a line read or a fill of their own entry``
   * - pipeline 3
     - A write-back or fill may start on the entry that the decision touches
     - ``media queue overflows``, and in ``final`` ``two commands of one entry
       wait for its mapping``
   * - pipeline 4
     - A write merges into an entry that is writing back (design review
       DR-02)
     - ``block written to media differs from the latest writes``
   * - pipeline 5
     - Fill data overwrites present lines
     - ``block written to media differs from the latest writes``
   * - pipeline 6
     - The gap move allocates beside match-and-issue (design review DR-06)
     - ``one entry per block``
   * - pipeline 7
     - The wrap at gap 0 does not advance the start pointer
     - ``media holds the latest data of every block without an entry``
   * - pipeline 8
     - A write merges while a read of its entry waits for media data (design
       review DR-02)
     - ``read returned data other than the latest write accepted before it``
   * - pipeline 9
     - The gap move leaves match-and-issue while its block has an entry
     - ``deadlock``
   * - pipeline 10, ``final`` only
     - The commands of an entry are queued at once, before the mapping, with
       the media address that the entry held before (design review DR-25)
     - ``media holds the latest data of every block without an entry``

Runs
----

The verifiers are compiled with ``cc -O2 -mcx16`` and run on four threads,
the seeded faults on one. The table gives ``make model`` on commit d4d7a36,
whose model holds the RTL's spare select.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message
     - 17,185,680
     - 87,438,248
     - 50 s
     - no error
   * - Pipeline, two-block size
     - 858,024
     - 11,133,060
     - 32 s
     - no error
   * - Pipeline, three-block size
     - 3,947,808
     - 43,482,768
     - 135 s
     - no error

The whole of ``make model`` took 4 min 1 s of wall time. ``make model-faults``
caught all 14 seeded faults with the errors listed above in 1 min 49 s, most of
it in the C compiler. The run made with the model change (commit cb2238c) gave
the same state counts in 49 s, 27 s and 136 s, 3 min 54 s in all, and its
fault run took 2 min 12 s. Times are on the shared 15-core machine and vary
with its load.

.. list-table:: make model-final at commit 2c6c02c, three threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Pipeline of ``final``, two-block size
     - 1,815,072
     - 38,168,436
     - 143 s
     - no error

Every cover property of the two-block size was reached, the two of ``final``
included. ``make model-final-faults`` on the same commit caught all 10 seeded
faults with the errors listed above in 4 min 16 s.
