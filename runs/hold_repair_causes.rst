Hold repair at its causes
=========================

The routed layouts of revision ``base`` (slice 8e12cbb, top c4fcd0b) held
about 17,000 hold cells between them: 7,397 in the slice and 9,915 in the
top. The counts below come from ``python3 flow/slice/hold_buffers.py`` on the
DEF of each stage, which follows each string of hold cells to the pin at its
end. The layouts of the ``before`` columns were built again at 219ad8e, whose
design and scripts equal the signed-off ones, and gave the same cell counts.

Scan links
----------

Both levels stitched their chains by location after placement, flop to flop
with no logic between a ``QN`` and the next ``SI``. The clock tree, built after
that, groups flops into leaves by its own clustering, so most neighbours in a
chain sat on different leaf buffers and the skew between them became a hold
repair. A scratch copy of the slice's tree stage stopped ahead of its repair
and listed the hold slack of every ``SI`` pin (worst of SS and FF, estimated
wires, 5 ps margin):

.. list-table:: Scan links of the slice before repair
   :header-rows: 1

   * - Links
     - Count
     - Below the margin
     - Below 0
     - Mean slack
     - Worst slack
   * - Same leaf buffer, stitched by location
     - 1,779
     - 0
     - 0
     - +17.8 ps
     - +9.6 ps
   * - Different leaf buffers, stitched by location
     - 8,523
     - 4,681
     - 1,186
     - +5.5 ps
     - -30.8 ps
   * - Same leaf buffer, stitched along the leaves
     - 9,909
     - 0
     - 0
     - +15.9 ps
     - +8.2 ps
   * - Different leaf buffers, stitched along the leaves
     - 411
     - 206
     - 38
     - +7.1 ps
     - -27.7 ps

No link between two flops of one leaf misses hold, so the whole repair on
scan links was skew. Once the tree is built, each chain is now stitched again
between its old ends (``flow/slice/scan_procs.tcl``, called from the tree stage
of both levels): the flops of one leaf net follow each other, nearest first,
and the leaves are taken by their centre in the stripes of the first
stitching. A synchronizer's first stage keeps its follower behind it. A link
that still misses then takes one delay cell (``HB1xp67`` to ``HB4xp67``, the
smallest whose delay at FF covers the miss) before the repair runs, and the
slice's repair may use those delay cells as the top's already did. The scan
shift simulation passes through all 17 chains (``make check-scan-shift`` on
b769146).

.. list-table:: Hold cells by the pin they drive, routed layouts
   :header-rows: 1

   * - Level and layout
     - Scan input
     - Data input
     - SRAM pin
     - Slice media pin
     - Other
     - Total
   * - Slice, before
     - 5,761
     - 329
     - 82
     -
     - 1,225
     - 7,397
   * - Slice, b769146 (5 ps margin)
     - 324
     - 954
     - 263
     -
     - 682
     - 2,223
   * - Slice, 2241117 (10 ps margin, new port budgets)
     - 345
     - 920
     - 173
     -
     - 813
     - 2,251
   * - Top, before
     - 3,894
     - 2,242
     -
     - 3,223
     - 556
     - 9,915
   * - Top, b769146
     - 354
     - 2,258
     -
     - 3,176
     - 539
     - 6,327
   * - Top, 2241117
     - 266
     - 2,096
     -
     - 143
     - 394
     - 2,899

The slice's remaining cells are delay cells in place of strings of ``BUFx2``
and ``BUFx4``, which is why more of them now end at data and SRAM pins: a
string of buffers that once ended at a logic gate ahead of a data pin is now
one delay cell at the pin. The slice's sign-off timing on b769146 (``signoff
run signoff/media_slice.toml --only slack,electrical,clocks``) gave setup
+21.8 ps and hold +6.0 ps at FF in both modes (before: +29.0 ps and +1.6 ps).
With the port budgets of the Constraints chapter the slice's hold at FF fell to
+0.8 ps, on ``req_data`` inputs whose minimum delay stays zero, so the slice's
repair now aims at 10 ps, as the top's does. The sign-off run of 2241117 from a
clean checkout (``make signoff``, ``THREADS=8``) gives hold +6.7 ps at FF and
+16.9 ps at SS in both modes, setup +10.8 ps at SS, 30,723 placed cells
(36,150 before) and 6,017.6 um2 of cells (6,465.6 um2 before).

Media inputs
------------

Of the 2,523 registers on ``media_clk`` in the slice, 2,304 are the sixteen
144-bit words of the inbound FIFO, each behind its own clock gate, and those
words capture ``media_in_data`` directly. The capture registers are therefore
the media tree itself, and cannot be placed early against its mean. The tree
is root buffer (beside the pin), clock gate, one buffer per gate, leaf buffer,
register; a word spans the width of the media edge, so each gate reaches its
leaves across the slice. Mean arrival at SS is 140.0 ps (estimated wires, tree
stage of b769146). Three changes to the tree were tried in scratch copies of
the tree stage on the same placement:

.. list-table:: Media clock arrival at SS, estimated wires
   :header-rows: 1

   * - Tree
     - FIFO words, mean
     - Other media registers, mean
   * - As built
     - 139.8 ps
     - 142.1 ps
   * - Leaf clusters of 32, 48 or 64 sinks
     - latency 142 to 159 ps by the tree builder's report
     - same
   * - The buffer behind each gate removed, the gate sized up to ``ICGx8DC``
       and moved to the buffer's place
     - 142.7 ps
     - 170.7 ps
   * - The gates sized up to ``ICGx8DC``, tree otherwise unchanged
     - 155.4 ps
     - 172.1 ps

None shortened the tree. A larger gate loads the root net with a larger clock
pin, and without the buffer the gate drives its leaves across the edge itself.
On b769146 the view's hold requirement at ``media_in_data[5]`` stayed near its
old value (50.5 ps before and 59.2 ps at SS, 42.5 ps and 49.3 ps at FF,
smallest slews), and the top's hold cells at the slices' media pins stayed at
about 2.7 a pin, already delay cells (``HB3xp67`` and ``HB4xp67``). A register
stage at the media pins, on a short branch of its own, would cost 1,160 flops
at the top's eight slices to save about as much cell area in delay cells, and
a media cycle of read latency, so it was not made.

The delay itself is needed, and the port budgets now place it where its cause
is. The slice's media inputs count from its ``media_clk`` pin with the
minimum that the routed top's strip gives (35 ps on ``media_in_data``;
Constraints chapter), so the slice pays for its own insertion delay and its
view asks the top for no hold beyond that: at most -19.4 ps at SS and -2.0 ps
at FF over the 144 data pins on 2241117. The top's hold cells at the media
pins fell from 3,223 to 143, and the slice's rose by the inbound FIFO's share
of its 920 data-input cells.

The top's other hold cells were read the same way. Those at its host inputs
(591 at ``u_host_rx``) are not late capture registers: at SS and at FF the
host registers arrive within 2 ps of the clock's mean. Their hold delay is
the 5% on-chip variation on the top's 343 ps insertion at FF, which the
host ports' minimum delay of zero, counted from the mean, leaves to the top.
The rest are direct register-to-register transfers in ``u_interleave`` and
``u_cpl_collect`` between leaves, as on the scan links, and were left to the
repair.
