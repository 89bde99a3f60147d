Interface
=========

This chapter gives what is seen at the ports and registers of ``media_top`` and
``media_slice``. Behaviour inside the slice that is not visible at a port is in
the specification chapter. All multi-bit fields are little-endian: byte 0 of a
line is bits [7:0] of the first beat.

Terms
-----

Line
   64 bytes, addressed by the line address ``addr[33:0]``.
Block
   Four lines, 256 bytes. The block address is ``blk = addr[33:2]`` and the
   line within the block is ``addr[1:0]``.
Slice-local block
   ``local_blk = blk[31:3]`` (29 bits), the block address inside one slice.
Word
   16 bytes. A line is four words and a block is sixteen. Word ``k`` of a block
   holds bytes ``16k`` to ``16k+15``, so line ``L`` is words ``4L`` to
   ``4L+3``.

Top ports
---------

Every host port is on ``core_clk``. Every ``mediaN_`` data port is on
``mediaN_clk``. Scan ports are listed with the test ports.

.. list-table:: Host request (input side)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_req_valid``
     - in
     - 1
     - Beat valid
   * - ``host_req_ready``
     - out
     - 1
     - Beat accepted when valid and ready are high at a rising edge
   * - ``host_req_opcode``
     - in
     - 3
     - 0 memory read, 1 memory write, 2 configuration read, 3 configuration
       write, 4 to 7 reserved
   * - ``host_req_tag``
     - in
     - 16
     - Returned with the completion
   * - ``host_req_addr``
     - in
     - 34
     - Line address, or configuration address
   * - ``host_req_data``
     - in
     - 256
     - Write data (bytes 0 to 31 on the first beat, 32 to 63 on the second);
       configuration write data in bits [63:0]
   * - ``host_req_last``
     - in
     - 1
     - Last beat of a request

.. list-table:: Host completion (output side)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_cpl_valid``
     - out
     - 1
     - Beat valid
   * - ``host_cpl_ready``
     - in
     - 1
     - Beat taken when valid and ready are high at a rising edge
   * - ``host_cpl_tag``
     - out
     - 16
     - Tag of the request
   * - ``host_cpl_status``
     - out
     - 2
     - 0 success, 1 uncorrectable data error, 2 unsupported request, 3 not
       used
   * - ``host_cpl_data``
     - out
     - 256
     - Read data, or configuration read data in bits [63:0]
   * - ``host_cpl_last``
     - out
     - 1
     - Last beat of a completion
   * - ``host_cpl_credit``
     - in
     - 1
     - One completion credit for each cycle in which it is high

.. list-table:: Media channel N (N = 0 to 7)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mediaN_clk``
     - in
     - 1
     - Media clock, 800 MHz, asynchronous to ``core_clk`` and to the other
       media clocks
   * - ``mediaN_rst_n``
     - in
     - 1
     - Media reset, active low, asserted asynchronously
   * - ``mediaN_out_valid``
     - out
     - 1
     - Outbound beat valid
   * - ``mediaN_out_ready``
     - in
     - 1
     - Outbound beat taken when valid and ready are high
   * - ``mediaN_out_data``
     - out
     - 144
     - Outbound beat (command header, data codeword or abort beat)
   * - ``mediaN_in_valid``
     - in
     - 1
     - Inbound beat valid. There is no ready: every beat is taken.
   * - ``mediaN_in_data``
     - in
     - 144
     - Inbound beat (data codeword or write status)

.. list-table:: Clock, reset and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0625 GHz (0.941 ns)
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - Test mode: reset synchronizers are bypassed and SRAM enables are held
       low
   * - ``scan_in``
     - in
     - 17
     - Chain inputs: bit ``2N`` is slice N's ``core_clk`` chain, bit
       ``2N+1`` its media chain, bit 16 the top's own ``core_clk`` chain
   * - ``scan_out``
     - out
     - 17
     - Chain outputs, numbered as ``scan_in``

Slice ports
-----------

The spine edge ports are on ``core_clk`` and the media edge ports on
``media_clk``. Every slice input is captured by a register and every slice
output is driven by a register, except the clocks, resets and test ports.

.. list-table:: Spine edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``req_valid``
     - in
     - 1
     - Request beat for this slice
   * - ``req_opcode``
     - in
     - 3
     - As ``host_req_opcode``
   * - ``req_tag``
     - in
     - 16
     - As ``host_req_tag``
   * - ``req_addr``
     - in
     - 34
     - Line address; for configuration, the register index in bits [11:0]
   * - ``req_data``
     - in
     - 256
     - As ``host_req_data``
   * - ``req_last``
     - in
     - 1
     - Last beat of a request
   * - ``req_credit``
     - out
     - 1
     - One request credit returned for each cycle in which it is high
   * - ``cpl_req``
     - out
     - 1
     - A completion is ready to be sent
   * - ``cpl_grant``
     - in
     - 1
     - One-cycle grant for one completion
   * - ``cpl_valid``
     - out
     - 1
     - Completion beat valid
   * - ``cpl_tag``
     - out
     - 16
     - Tag of the request
   * - ``cpl_status``
     - out
     - 2
     - As ``host_cpl_status``
   * - ``cpl_data``
     - out
     - 128
     - One word of read data, or configuration read data in bits [63:0]
   * - ``cpl_last``
     - out
     - 1
     - Last beat of a completion
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - As at the top

.. list-table:: Media edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``media_clk``, ``media_rst_n``
     - in
     - 1
     - As ``mediaN_clk`` and ``mediaN_rst_n``
   * - ``media_out_valid``, ``media_out_ready``, ``media_out_data``
     - out, in, out
     - 1, 1, 144
     - As ``mediaN_out_*``
   * - ``media_in_valid``, ``media_in_data``
     - in, in
     - 1, 144
     - As ``mediaN_in_*``

.. list-table:: Test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``
     - in
     - 2
     - Bit 0 the ``core_clk`` chain, bit 1 the ``media_clk`` chain
   * - ``scan_out``
     - out
     - 2
     - Chain outputs. In the RTL they are tied low; the chains are stitched
       after placement.

Host requests
-------------

A memory write is two beats: bytes 0 to 31 of the line, then bytes 32 to 63
with ``host_req_last`` high. Every other request is one beat with
``host_req_last`` high. Opcode, tag and address are the same on both beats of
a write. Reserved opcodes are one beat long and get a completion with status 2.

The host may hold ``host_req_valid`` low between the two beats of a write. The
host must not reuse a tag before its completion has been returned.

``host_req_ready`` is low while ``core_rst_n`` is asserted and while the top
cannot take a beat. It depends on no input of the same cycle.

Interleaving
------------

A memory request goes to slice
``blk[2:0] ^ blk[10:8] ^ blk[18:16]``. The slice receives the whole line
address and uses ``local_blk = blk[31:3]``.

A configuration request selects its target by ``addr[15:12]``: 0 to 7 is that
slice, 15 is the top, and 8 to 14 are unsupported (status 2). The register
index is ``addr[11:0]``, and bits [33:16] are ignored.

Spine protocol
--------------

The top sends a request to a slice only while it holds a request credit for
that slice, and spends one credit on each request (one or two beats). The two
beats of a write are sent on consecutive cycles. ``req_opcode``, ``req_tag``,
``req_addr``, ``req_data`` and ``req_last`` are shared by all slices, and
``req_valid`` selects one. A slice takes every beat for which its ``req_valid``
is high; it has no ready.

The top's credit count for each slice is zero after a core reset. The slice
holds three request slots in ``req_in``. After its table sweep it returns three
credits, and from then on one credit each time a slot is freed. A read or
configuration request frees its slot when it leaves ``req_in``; a write frees
its slot when its fourth word has been written into its block slot.
``req_credit`` is high for one cycle for each credit, so several credits are
returned over several cycles.

A slice asks to send a completion by holding ``cpl_req`` high. The top answers
with ``cpl_grant`` high for one cycle. The slice sends the whole completion on
consecutive cycles starting exactly two cycles after the grant: with the grant
high in cycle ``t``, the first beat has ``cpl_valid`` high in cycle ``t+2``.
A read completion is four beats (words 0 to 3 of the line) and every other
completion is one beat. ``cpl_last`` is high on the last beat. ``cpl_req`` is
low from cycle ``t+1`` until the last beat has been sent, and the top never
grants a slice whose completion is still being sent or whose ``cpl_req`` it has
not seen low since its last grant.
A read answered with status 2 is one beat. The tag, status and data of every
beat follow the rules of section Host completions.

Host completions
----------------

The top holds a count of completion credits that is zero after a core reset
and grows by one for each cycle with ``host_cpl_credit`` high (at most 255
outstanding). Credits are counted from the first rising edge of ``core_clk``
after ``core_rst_n`` rises, and a credit given while ``core_rst_n`` is low is
not counted. Each completion spends one credit when it is granted, so a
completion is never started without one. A read completion is two beats
(bytes 0 to 31, then 32 to 63); every other completion is one beat, with zero
data for writes. The host applies back-pressure with ``host_cpl_ready``.
A beat with ``host_cpl_valid`` high stays unchanged until it is taken or a
core reset clears it.

A read answered with status 2 is one beat with zero data. Every beat carries
the tag and status of its completion, and data bits that carry nothing are
zero (configuration read data above bit 63, and the data of every completion
that is not a read).

Completions can return in any order. Each request gets exactly one completion.

Status
------

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - Success
   * - 1
     - Read data had an uncorrectable error in some word; the data returned is
       the word as read
   * - 2
     - Unsupported request: reserved opcode, unmapped configuration address,
       a region size that is neither zero nor a power of two, a key write
       that is refused (``final`` only), a table entry that is not valid, a
       region of size zero, or a region offset not below the region's size.
       A write with status 2 is dropped.

Media framing
-------------

Every outbound frame starts with a header beat. Only a block write has data
beats after its header (sixteen words, word 0 first). Each data beat is one
codeword of the (144,128) code, or a poisoned word (section (144,128) code).
Every frame gets exactly one response, and responses come back in the order
of the frames.
An outbound beat with ``mediaN_out_valid`` high stays unchanged until it is
taken or a media reset clears it.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - Command: 1 block read, 2 line read, 3 block write, 4 table read
   * - [7:4]
     - Line (line read, bits [5:4]) or word (table read); zero otherwise
   * - [39:8]
     - Media block address
   * - [143:40]
     - Zero

.. list-table:: Responses
   :header-rows: 1

   * - Command
     - Response
   * - Block read
     - Sixteen data beats, words 0 to 15
   * - Line read
     - Four data beats, words ``4L`` to ``4L+3``
   * - Table read
     - One data beat, the addressed word
   * - Block write
     - One status beat: bit 0 high reports a media write failure, every other
       bit is zero.
       The slice ignores bit 0, so the entry retires as on success and the
       failure is neither retried nor reported.

The abort beat has bits [135:0] high and bits [143:136] low, which is data
symbols of 0xFF, ``p0 = 0xFF`` and ``p1 = 0x00``. Its syndrome (``S0 = 0xFF``,
``S1 = 0x6A``) is not that of any single-symbol error, so at least two symbol
errors separate it from every codeword. The slice sends it only to end a block
write frame that a core reset has cut short. The media device must compare
every data beat of a block write frame with the abort beat. On a match it
drops the frame and sends no response for it.

The media reset ``mediaN_rst_n`` also resets the media device's side of
channel N. The device drops every frame that it holds when the reset is
asserted, a partly received block write frame included, answers none of them,
and sends no beat for them after the reset ends. The slice relies on this when
it sends its frames again after a media reset (section Resets). Its count of
owed beats starts from zero, so any beat that arrives after its first frame is
sent again is taken as that frame's response, and the first beat that it
sends must be taken as a header.

(144,128) code
--------------

A codeword is 18 symbols of 8 bits: data symbols ``d0`` to ``d15`` in bits
[127:0] (symbol ``i`` in bits ``[8i+7:8i]``), check symbol ``p0`` in [135:128]
and ``p1`` in [143:136]. Arithmetic is in GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02.

.. math::

   p_0 = \sum_{i=0}^{15} d_i \qquad p_1 = \sum_{i=0}^{15} \alpha^i d_i

The decoder forms ``S0 = p0 + sum(d_i)`` and ``S1 = p1 + sum(alpha^i d_i)``.
Both zero means no error. ``S0`` nonzero and ``S1`` zero is an error in ``p0``;
``S0`` zero and ``S1`` nonzero is an error in ``p1``. Both nonzero with
``S1 = alpha^i S0`` for some ``i`` in 0 to 15 is an error of value ``S0`` in
``d_i``, which is corrected. Any other syndrome is uncorrectable. A corrected
word is counted in ``ERR_CORRECTED``; an uncorrectable word is counted in
``ERR_UNCORRECTED`` and gives status 1 to the read that returns it.
An error in ``p0`` or ``p1`` alone counts as corrected. Apart from the beats
that a reset discards (section Resets), every data word that arrives from
media is decoded and counted, the lines that a fill skips included.

A line that enters its block slot from media with an uncorrectable word (by
a fill, a line read or a gap move's read) is poisoned until a host write
replaces it. When the block is written to media, each word of a poisoned line
is sent as a poisoned word: its data as read, with ``p0`` and ``p1`` those of
the codeword of that data XOR 0x01 and 0xFF. Its syndrome is ``S0 = 0x01``,
``S1 = 0xFF``, which is uncorrectable and is not that of the abort beat, so
the media device keeps it apart from the abort beat. Every later read of the
line therefore returns status 1 with the data as read, and counts its four
words in ``ERR_UNCORRECTED``.

Table entries
-------------

The indirection table maps each slice-local block to a table entry.

.. list-table:: Table entry (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - Valid
   * - [30:28]
     - Region
   * - [27:0]
     - Region offset (logical block within the region)

The table lies in media from block ``TABLE_BASE``. The entry of
``local_blk`` is in media block ``TABLE_BASE + local_blk[28:6]``, word
``local_blk[5:2]``, bits ``[32e+31:32e]`` with ``e = local_blk[1:0]``. The
table is written by the module's firmware through the media device; this block
only reads it. The table cache holds no dirty state.

The cache has 256 sets of four ways, indexed by ``local_blk[7:0]`` and tagged
by ``local_blk[28:8]``. A miss fills the lowest-numbered way of the set that is
invalid or fails its parity check; when every way is valid, it fills the way
given by a two-bit replacement counter, which is zero after a core reset and
advances by one at every fill of a valid way. ``TABLE_MISSES`` counts one miss
for each table read, so the count for a given request sequence is exact. An
entry whose valid bit is zero is cached like any other, and every request to
its block gets status 2. A table word with an uncorrectable error is not
cached, is counted in ``ERR_UNCORRECTED``, and gives its request status 2.

Randomizer
----------

In revision ``final`` the region offset passes a keyed three-round Feistel
network before start-gap. Revision ``base`` has no randomizer.

For region ``r`` with ``N = REGION_SIZE[r]`` of at least 2 the width is
``w = log2(N)``. The bits of the region offset ``L`` at even positions form
``E`` of ``e = ceil(w/2)`` bits (bit ``i`` of ``E`` is bit ``2i`` of ``L``),
and the bits at odd positions form ``O`` of ``o = floor(w/2)`` bits (bit ``i``
of ``O`` is bit ``2i+1`` of ``L``). With the round keys ``K1``, ``K2`` and
``K3`` of ``KEY[r]`` the three rounds are

.. math::

   O_1 = O \oplus \left( (E + K_1) \operatorname{mod} 2^o \right)

   E_1 = E \oplus \left( (O_1 + K_2) \operatorname{mod} 2^e \right)

   O_2 = O_1 \oplus \left( (E_1 + K_3) \operatorname{mod} 2^o \right)

The randomized offset ``R`` has ``E1`` in its even bits and ``O2`` in its odd
bits, and is zero from bit ``w`` up. Each sum is taken over the whole of both
operands before the modulo, so round 2 uses the bits of ``K2`` below ``e`` and
rounds 1 and 3 the bits of ``K1`` and ``K3`` below ``o``. Bit 13 of ``K1`` and
``K3`` is never used, because ``o`` is at most 13. With ``w = 1``, ``O`` is
empty and only round 2 acts, which flips bit 0 when ``K2`` is odd. A region of
one block has ``R = 0``.

Each round changes one half by a function of the other half alone, so a round
applied twice gives back its input. The three rounds therefore permute 0 to
``N - 1`` at every width from 1 to 27, and rounds 3, 2 and 1 in that order
undo them. Note that zero keys do not give the identity.

.. list-table:: Randomized offset ``R`` of an 8-block region
   :header-rows: 1

   * - Keys (``K1``, ``K2``, ``K3``)
     - ``L`` = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (5, 3, 6), ``KEY[r]`` = 0x0000000600030005
     - 2
     - 4
     - 7
     - 1
     - 6
     - 0
     - 3
     - 5
   * - (0, 0, 0)
     - 0
     - 2
     - 1
     - 3
     - 4
     - 6
     - 5
     - 7

Start-gap mapping
-----------------

Region ``r`` of ``N = REGION_SIZE[r]`` logical blocks occupies ``N + 1``
physical blocks from media block ``REGION_BASE[r]``. With ``S`` and ``G`` the
region's start and gap pointers, logical offset ``L`` maps to

.. math::

   P = (L + S) \operatorname{mod} N, \qquad P' = P + 1 \text{ if } P \ge G \text{ else } P

and to media block ``REGION_BASE[r] + P'`` (32-bit sum). In ``final`` the
randomized offset ``R`` (section Randomizer) takes the place of ``L``. After
every 64 writes to a region, one gap move runs: with ``G > 0`` it copies
physical block ``G - 1`` to ``G`` and then sets ``G = G - 1``; with ``G = 0``
it copies physical block ``N`` to 0, sets ``G = N`` and sets
``S = (S + 1) mod N``.
Every write that completes with status 0 counts, merged or not.
A region of size 1 never moves.

One move engine serves every region, one move at a time, and each region can
have one move asked for and not yet started. When a region has such a move
and 61 more of its writes have been counted since it was asked for, the slice
takes no new write from its request queue until that move starts, and the
requests behind such a write wait with it. No move that is asked for is lost.

Reads and writes to the moving block wait until the move's write has its
response, so the host never sees a move except as added latency.

Configuration registers
-----------------------

Registers are 64 bits wide; bits not listed read as zero and are ignored on
write. A configuration write completes after it has taken effect.

.. list-table:: Top registers (``addr[15:12] = 15``)
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``TOP_ID``
     - RO
     - 0x4D450008
     - Identification: eight slices
   * - 0x001
     - ``CPL_CREDITS``
     - RO
     - 0
     - [7:0] host completion credits held.
       A read returns the count at the time the top takes it, before its own
       completion spends a credit.
   * - 0x002
     - ``REQ_CREDITS``
     - RO
     - 0
     - [2N+1:2N] request credits held for slice N
   * - 0x003
     - ``UR_COUNT``
     - RW
     - 0
     - [15:0] requests answered with status 2 by the top, saturating;
       any write clears it.
       The top answers reserved opcodes, configuration targets 8 to 14 and
       unlisted top indexes, and status 2 from a slice is not counted.

.. list-table:: Slice registers (``addr[15:12]`` = slice number)
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``SLICE_ID``
     - RO
     - 0x4D530001 in ``base``, 0x4D530002 in ``final``
     - Identification; bits [3:0] give the revision (1 for ``base``, 2 for
       ``final``)
   * - 0x001
     - ``TABLE_BASE``
     - RW
     - 0
     - [31:0] media block of table entry 0. A write also clears the table
       cache by a new sweep of 256 cycles, and the requests behind it are
       looked up again.
   * - 0x002
     - ``IDLE_LIMIT``
     - RW
     - 256
     - [15:0] core cycles an open block may stay idle before it is written
       back.
       The time is counted from the last request that acted on the block (its
       allocation, a merged write, a read served from the slot or a line
       read). With 0 the block is written back as soon as its write-back can
       start.
   * - 0x003
     - ``FLUSH``
     - WO
     - 
     - A write completes once no block is open and every write-back has its
       response; reads return zero
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [4:0] valid pending entries, [8] gap move active, [9] media channel
       out of reset. Bit 8 is high for every read behind the write that asks
       for a move until the move's pointers have changed.
   * - 0x005
     - ``ERR_CORRECTED``
     - RW
     - 0
     - [15:0] corrected words, saturating; any write clears it
   * - 0x006
     - ``ERR_UNCORRECTED``
     - RW
     - 0
     - [15:0] uncorrectable words, saturating; any write clears it
   * - 0x007
     - ``TABLE_MISSES``
     - RW
     - 0
     - [31:0] table cache misses; any write clears it
   * - 0x008
     - ``GAP_MOVES``
     - RW
     - 0
     - [31:0] completed gap moves; any write clears it
   * - 0x010 + r
     - ``REGION_BASE[r]``
     - RW
     - 0
     - [31:0] first media block of region r
   * - 0x018 + r
     - ``REGION_SIZE[r]``
     - RW
     - 0
     - [27:0] logical blocks N, zero or a power of two (1 to 2^27). A write
       of any other value answers status 2 and changes nothing. An accepted
       write also sets start 0, gap N and the region's write count to 0.
   * - 0x020 + r
     - ``REGION_START[r]``
     - RW
     - 0
     - [27:0] start pointer. A write takes the value as written.
   * - 0x028 + r
     - ``REGION_GAP[r]``
     - RW
     - 0
     - [27:0] gap pointer. A write takes the value as written.
   * - 0x100 + r
     - ``KEY[r]``
     - WO
     - 0
     - ``final`` only. [13:0] ``K1``, [29:16] ``K2`` and [45:32] ``K3``, the
       round keys of region r, all three taken by one write. Reads return
       zero with status 0. A write is refused with status 2 and changes
       nothing while a pending entry of region r is valid or ``STATUS`` bit 8
       is high.
   * - 0x100 to 0x1FF
     - reserved
     - 
     - 
     - Reads return zero and writes are ignored, both with status 0. In
       ``base`` this holds for the whole window, in ``final`` for 0x108 to
       0x1FF.

Every other index answers with status 2, and a read then returns zero.
A write to a read-only register changes nothing and completes with status 0.

Only 0 is a region size of no blocks. A power of two is required because the
randomizer of the ``final`` revision permutes a range whose size is a power of
two, and the rule holds from ``base`` on so that firmware is the same for both.

``REGION_START[r]`` and ``REGION_GAP[r]`` are cleared by a core reset like
every other register, although they describe where the blocks of the region
lie in media. The module's firmware keeps them in non-volatile storage across
a core reset or a power loss and writes them back after ``REGION_SIZE[r]``, as
the Integration chapter gives (section Reset sequence). Without that, every
block that a gap move has placed is looked for at its old place. A write of
``REGION_SIZE[r]`` resets the pointers, so the pointers are written after it.

In ``final`` a write of ``KEY[r]`` gives every block of region r a new place,
so the region's data can be read back only under the keys that it was written
under. The slice refuses a key write while the region has work in flight, as
the table gives, and an accepted key write changes neither the pointers nor the
write count. A core reset clears every ``KEY[r]`` to zero, and a write of
``REGION_SIZE[r]`` leaves it unchanged. Keys are write-only, so the firmware
keeps them in non-volatile storage from the time it writes them and, after a
core reset, writes them before ``REGION_SIZE[r]`` (Integration chapter,
section Reset sequence).

Outcomes where requests meet
----------------------------

Requests to one slice are ordered by their arrival on the spine, which is the
host's order for that slice. The slice's pending table holds each block with
outstanding work as one entry.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two writes to one line
     - The later write's data is kept; both complete with status 0.
   * - Read after write to one line
     - The read returns the write's data, from the block slot when the write
       is still pending.
   * - Write after read to one line
     - The read returns the data from before the write. A write to a block
       whose entry still has a read to serve (waiting for media data or for
       its completion to leave) waits until that read is done. This is
       stricter than needed for one line and costs only latency.
   * - Writes merging into an open block
     - A write to a block that is open or being filled merges into its slot.
       Fill data never overwrites a line written after the block was opened.
   * - Request to a block being written back or moved
     - Waits until the write-back or move has its response and the entry is
       retired, then proceeds as a new request.
   * - Table miss
     - The lookup stage blocks until the table read returns; no later request
       passes the miss. Table reads are issued ahead of queued write-backs
       that have not started.
   * - Gap move against traffic
     - Requests to the moving block wait from the move's decision until its
       pointers have changed. Other blocks see only latency: the move takes a
       pending entry ahead of other allocations and, with none free, starts
       the write-back of the lowest-numbered open block. A move that is asked
       for starts only in a cycle in which no request waits at
       match-and-issue, so requests sent back to back hold it off. Writes that
       would ask for a region's next move wait until it starts (section
       Start-gap mapping).
   * - Configuration against traffic
     - A configuration request takes effect when it reaches the match-and-issue
       stage, after every earlier request to the slice and before every later
       one. In ``final`` a configuration write first waits there until no
       earlier request is left in the randomizer stages, which keeps this
       order and costs at most five cycles. The host must not change a
       region's size, start or gap while requests to that region are
       outstanding or a move is active.
   * - Key write against traffic (``final`` only)
     - A write of ``KEY[r]`` while a pending entry of region r is valid (open,
       filling, reading, writing back or moving) or while ``STATUS`` bit 8 is
       high is answered with status 2, and every later request maps as before.
       An accepted write maps every later request of region r under the new
       keys, and data written under other keys is no longer found. Refused
       key writes sent back to back hold off a move that is asked for, as
       other requests do (case "Gap move against traffic"), so bit 8 stays
       high while they last.
   * - Flush
     - Requests behind a flush wait until the flush completes.
   * - Full pending table
     - A request that needs a new entry while none is free starts the
       write-back of the lowest-numbered open block that has no media command
       in flight and waits. A lower open block that waits for a line read is
       passed over, and with every open block waiting, the block whose line
       read ends first is taken. Free entries are seen one cycle after they retire, so one
       such request can start the write-back of a second open block. Only
       latency is affected.
   * - Completion order
     - Free. Only the data returned is ordered.
   * - Two slices
     - Independent, except that a request to a slice without a credit stalls
       the spine for every later request.

Resets
------

Each reset port is asserted asynchronously and must stay low for at least four
cycles of every clock in the design. Reset release is synchronized in each
domain by two stages.

Core reset alone
   Clears the top and the core side of every slice: pending entries and open
   blocks, request queues, completion credits, configuration registers and the
   table cache (by a sweep of 256 cycles after the reset ends). Lines written
   to an open block and not flushed before the reset are lost. The start and
   gap pointers are cleared too, and must be restored by the firmware
   (section Configuration registers). In ``final`` so are the key registers,
   which are restored before ``REGION_SIZE[r]``. The media side
   of each slice ends an outbound block write frame that the reset cut short
   with an abort beat, and discards the responses of every frame sent before
   the reset. ``host_req_ready`` is low during the reset, and no slice returns
   a request credit until its sweep has ended.
   A frame whose header has reached the media port before the media side sees
   the reset counts as sent before it, whether or not the device has taken
   the header, and its response is discarded. A block write frame whose last
   data beat has already reached the port completes and gets no abort beat.
Media reset of slice N alone
   Stops that slice's media traffic and resets the media device's side of
   the channel, which drops every frame it holds (section Media framing). The
   core side keeps its pending table, and after the reset ends it sends
   again, in the original order, every frame that has no complete response.
   Responses already partly received are discarded and received again. No
   abort beat is sent. Nothing is seen at the host but latency.
Scan and test
   With ``test_mode`` high the reset synchronizers pass the reset ports
   through and the SRAM enables are held low. With ``scan_en`` high every
   clock gate is open.
